# picture of the ECO's corner of the layout, its cells and rerouted nets highlighted
foreach lef [split $::env(LEF_FILES)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set names {}
set handle [open $::env(ECO_CHANGES)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^added cell (\S+)$} $line -> name]} {
        select -type Inst -name $name -highlight 0
        lappend names $name
    } elseif {[regexp {^routed net (\S+)$} $line -> name]} {
        select -type Net -name $name -highlight 1
    }
}
close $handle

# the area of the new cells, with a margin
set xs {}
set ys {}
foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set micron [$block getDbUnitsPerMicron]
set margin [expr {60 * $micron}]
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set area [list [expr {([lindex $xs 0] - $margin) / double($micron)}] [expr {([lindex $ys 0] - $margin) / double($micron)}] \
    [expr {([lindex $xs end] + $margin) / double($micron)}] [expr {([lindex $ys end] + $margin) / double($micron)}]]

# the other nets' wires hidden, so that the highlighted ones stand out
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE)
