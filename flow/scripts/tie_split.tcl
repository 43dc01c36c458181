# Constant inputs of the macros
# Synthesis leaves one tie-low net for the whole design. After the stitch it
# holds only the unused data inputs of the sequence banks of both ports, up
# to 90 um apart, which one tie cell drove at 346 to 485 ps of slew at SS
# after routing (run rel1). Each load instance gets a tie cell of its own,
# placed beside its pins.

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![string match scan_out_tie_* [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "tie split: [$net getName] has no driver"
    }
    set tie_master [[$driver getInst] getMaster]
    set tie_pin [[$driver getMTerm] getName]

    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            dict lappend groups [[$iterm getInst] getName] $iterm
        }
    }
    if {[dict size $groups] < 2} {
        continue
    }

    set index 0
    dict for {name iterms} $groups {
        set tie [odb::dbInst_create $block $tie_master "[$net getName]_$index"]
        set tie_net [odb::dbNet_create $block "[$net getName]_${index}_net"]
        [$tie findITerm $tie_pin] connect $tie_net
        set loads {}
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $tie_net
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        lassign [reset_centre $loads] x y
        reset_place $block $tie $x $y
        incr index
    }
    puts "Tie split: [$net getName] to $index tie cells"
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
}
