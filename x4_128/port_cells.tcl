# CELLS AT THE PINS
# The block's timing models hold the wire between a pin and the first cell behind it as a lumped
# pin capacitance, so that wire must stay short: the first buffer of every input and the last
# driver of every output stand beside the pin, and the long wires inside the block are driven by
# them. The cells are found by query: an input's first cell is the one buffer that its net loads
# (an input whose net loads anything else gets a buffer of its own at the pin), an output's last
# driver is the cell that drives its net. Each is put at its pin, a site inside the core edge, and
# the detailed placement then takes it to the nearest free site of its row or region. The clock pins are left to the
# clock tree, whose root buffers stand under them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

proc port_target {bterm inst} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$bterm getBBox]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    list $x $y
}

proc port_region_at {x y} {
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return ""
}

# The cell at a signal pin: for an input the one buffer that its net loads, for an output the
# cell that drives its net; none for an input whose net loads anything else.
proc port_cell_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 990 "Port cells: [$bterm getName] has no net"
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads] == 1} {
            set inst [[lindex $loads 0] getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                return $inst
            }
        }
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 991 "Port cells: nothing drives [$bterm getName]"
}

# Signal pins other than the clocks, which the clock tree's root buffers serve.
proc port_signal_pins {} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core clk_reg}} continue
        set bterm
    }
}

if {[info exists port_cells_query_only]} {
    return
}

set moved 0
set grouped 0
set inserted 0
set far 0.0
foreach bterm [port_signal_pins] {
    set first [port_cell_of $bterm]
    if {$first eq ""} {
        set pins [lmap iterm [[$bterm getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        set first [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name port_buffer \
            -net_name port_buffer_net]
        incr inserted
    }
    lassign [$first getLocation] old_x old_y
    lassign [port_target $bterm $first] x y
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    # Inside a unit's region the cell joins it, so that the detailed placement may keep it in the
    # region's rows beside the pin rather than take it to the nearest free row.
    set group [port_region_at [expr {$x + [[$first getMaster] getWidth] / 2}] [expr {$y + [[$first getMaster] getHeight] / 2}]]
    if {$group ne "" && [$first getGroup] eq "NULL"} {
        $group addInst $first
        incr grouped
    }
    set far [expr {max($far, (abs($x - $old_x) + abs($y - $old_y)) / double($dbu))}]
    incr moved
}
puts [format "Port cells: %d cells put at their pins (%d buffers added, %d joined the region at their pin), the farthest moved %.0f um" \
    $moved $inserted $grouped $far]
