# CELLS MADE BY REPAIR
# Timing repair rebuilds cones of logic and copies gates, and the new cells join no region, so a
# net of a unit could reach beyond it. Before each detailed placement every such logic cell joins
# the region of most of the cells that it shares nets with, and the placement moves it inside.
# Buffers, delay cells and the clock tree stay free, since a buffer is never a net's end.
proc swd_join_regions {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^sg13g2_(buf|inv|dlygate|tie|fill|decap|antenna)} [$master getName]]} continue
        if {[regexp {^(spare_|clkbuf|clkload|clock_|sram_diode)} [$inst getName]]} continue
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL"} {
                    dict incr votes [$group getName]
                }
            }
        }
        if {![dict size $votes]} continue
        set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        [$block findGroup $name] addInst $inst
        incr joined
    }
    puts "Regions: $joined logic cells made by repair join the region of their neighbours"
}

if {[info commands ::swd_placement_base] eq ""} {
    rename ::detailed_placement ::swd_placement_base
    proc ::detailed_placement {args} {
        swd_join_regions
        uplevel 1 [list ::swd_placement_base {*}$args]
    }
}
