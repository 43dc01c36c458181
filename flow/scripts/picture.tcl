# Layout picture of a database
read_db $::env(PICTURE_DB)
# um per pixel
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.3}]

gui::show "
    gui::set_display_controls * visible false
    gui::set_display_controls Layers/* visible true
    gui::set_display_controls Nets/* visible true
    gui::set_display_controls {Shape Types/*} visible true
    gui::set_display_controls Layers/M8 visible false
    gui::set_display_controls Layers/M9 visible false
    gui::set_display_controls Layers/V8 visible false
    gui::set_display_controls Instances/* visible true
    gui::set_display_controls Instances/Physical/* visible false
    gui::fit
    save_image -resolution $resolution $::env(PICTURE_PNG)
" false
