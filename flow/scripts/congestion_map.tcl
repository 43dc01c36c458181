# Routing congestion map of a database
# Global routing is run again in this session with the flow's layers and
# adjustments, since the database keeps no global-route usage, and the
# router's congestion heat map is saved as a picture.
read_db $::env(PICTURE_DB)
# um per pixel
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.3}]
source $::env(PROJECT_ROOT)/flow/scripts/route_layers.tcl
global_route -congestion_iterations 50 -congestion_report_file $::env(PICTURE_REPORT)

gui::show "
    gui::set_display_controls * visible false
    gui::set_display_controls Layers/* visible false
    gui::set_display_controls Instances/* visible true
    gui::set_display_controls Instances/Physical/* visible false
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::fit
    save_image -resolution $resolution $::env(PICTURE_PNG)
" false
