# utilization of the core: cells, taps and macros, as placed

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $unit * [$core dy] / $unit}]

foreach kind {cells taps fill macros} {
    set area($kind) 0.0
    set count($kind) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} && [string match *fill* [$master getName]]} {
        set kind fill
    } else {
        set kind cells
    }
    set area($kind) [expr {$area($kind) + $size}]
    incr count($kind)
}

set free [expr {$core_area - $area(macros)}]
puts [format "%-28s %12s %8s" item "area (um2)" count]
puts [format "%-28s %12.0f" core $core_area]
foreach kind {macros cells taps fill} {
    puts [format "%-28s %12.0f %8d" $kind $area($kind) $count($kind)]
}
puts [format "utilization (cells, taps, macros) %.1f %%" [expr {100 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]]
puts [format "cell density outside the macros %.1f %%" [expr {100 * ($area(cells) + $area(taps)) / $free}]]
