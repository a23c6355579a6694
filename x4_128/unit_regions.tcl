# FOUR-LANE REGIONS
source [file join [file dirname [file normalize [info script]]] .. x4 unit_regions.tcl]

# ENGINE, CONTROL AND UPPER REGIONS
# Every other unit whose nets cross the channel stands in a region too, so that a net with logic
# at an end can never span more than half the channel, wherever the placer puts its cells. The
# engine talks to the sequencer through logic, and the sequencer to the fit, peak search and
# register file, so the engine takes the rows below the select band, the sequencer, the
# network's control, the top level's gates and the results unit a band just above it within half
# a channel of the engine's lowest row, the peak search, loader and BIST port the rows above that,
# and the fit and register file the rest of the channel and the north region. The results unit
# drives the east pins, which span 600 um of the channel, from the middle.
set core [$block getCoreArea]
set bank_boxes [lmap entry $banks {
    set region [[ord::get_db_block] findRegion [lindex [split [lindex $entry 0] .] 0]]
    lindex [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}] 0
}]
set low_top [tcl::mathfunc::max {*}[lmap band $low_bands {lindex $band 1}]]
set high_top [tcl::mathfunc::max {*}[lmap band $high_bands {lindex $band 1}]]
set high_bottom [tcl::mathfunc::min {*}[lmap band $high_bands {lindex $band 0}]]
set north_bottom [tcl::mathfunc::max {*}[lmap entry $banks {[[lindex $entry 1] getBBox] yMax}]]
foreach y $row_bottoms {
    if {$y >= $north_bottom + $halo} {
        set north_bottom $y
        break
    }
}

# Clock tree buffers join no region, so every ninth row of a region is left free for them, and
# none stands more than four rows from a free row.
proc striped_boxes {x1 y1 x2 y2 keepouts} {
    set row_height $::swd_row_height
    set edges [list $y1 $y2]
    foreach box $keepouts {
        lassign $box kx1 ky1 kx2 ky2
        foreach y [list $ky1 $ky2] {
            if {$y > $y1 && $y < $y2} {
                lappend edges $y
            }
        }
    }
    set edges [lsort -integer -unique $edges]
    set boxes {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        for {set y $bottom} {$y < $top} {set y [expr {$y + 9 * $row_height}]} {
            set stripe_top [expr {min($y + 8 * $row_height, $top)}]
            set x $x1
            foreach box [lsort -integer -index 0 $keepouts] {
                lassign $box kx1 ky1 kx2 ky2
                if {$ky1 >= $stripe_top || $ky2 <= $y || $kx2 <= $x} {
                    continue
                }
                if {$kx1 > $x} {
                    lappend boxes [list $x $y $kx1 $stripe_top]
                }
                set x $kx2
            }
            if {$x < $x2} {
                lappend boxes [list $x $y $x2 $stripe_top]
            }
        }
    }
    return $boxes
}
set ::swd_row_height $row_height

proc free_cells {prefix} {
    lmap inst [cells_under $prefix] {
        if {[$inst getGroup] ne "NULL"} continue
        set inst
    }
}

# Logic of the top level, which synthesis names without a unit.
proc top_logic {} {
    lmap inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential]
            || ![string match {_*_} [$inst getName]]} continue
        set inst
    }
}

# The control band ends one row short of half a channel above the engine's lowest row.
set control_limit [expr {$low_top + $half_channel - $row_height}]
set control_top $band_top
while {$control_top + $row_height <= $control_limit} {
    set control_top [expr {$control_top + $row_height}]
}
# Network logic that feeds a bank's own logic joins the select band, which is within half a
# channel of both bank rows.
set selects_group [[ord::get_db_block] findGroup selects]
set joined 0
foreach inst [free_cells u_network/] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [lmap other [$net getITerms] {
            if {![string match {g_bank*} [[$other getInst] getName]] || [[[$other getInst] getMaster] isBlock]} continue
            set other
        }]]} {
            $selects_group addInst $inst
            incr joined
            break
        }
    }
}
puts "Unit regions: $joined network cells next to bank logic join the select band"

set control [concat [free_cells u_ctrl/] [free_cells u_network/] [top_logic] [free_cells u_engine_clock_gate] \
    [free_cells u_fit_clock_gate] [free_cells u_peak_clock_gate] [free_cells u_core_reset] [free_cells u_reg_reset] \
    [free_cells u_results/]]

# The peak search, the loader and the BIST port talk to the select band through logic, so they
# stay in the rows just above the control band, as many as their cells need at the region density.
set region_density 0.4
set search [concat [free_cells u_peak/] [free_cells u_loader/] [free_cells u_bist/]]
set search_top $control_top
while {[area_of $search] / $region_density > ($search_top - $control_top) * double([$core dx]) * 8 / 9} {
    set search_top [expr {$search_top + $row_height}]
}

# The revision cells are ties that the spare script places by itself.
set upper {}
foreach prefix {u_fit/ u_regs/} {
    foreach inst [free_cells $prefix] {
        if {![string match *u_revision_bit* [$inst getName]]} {
            lappend upper $inst
        }
    }
}
fence engine [free_cells u_fft/] [striped_boxes [$core xMin] $low_top [$core xMax] $band_bottom {}]
fence control $control [striped_boxes [$core xMin] $band_top [$core xMax] $control_top {}]
fence search $search [striped_boxes [$core xMin] $control_top [$core xMax] $search_top {}]
fence upper $upper [concat [striped_boxes [$core xMin] $search_top [$core xMax] $high_top $bank_boxes] \
    [striped_boxes [$core xMin] $north_bottom [$core xMax] [$core yMax] {}]]


# ROWS ACROSS THE UPPER MACRO ROW
source [file join [file dirname [file normalize [info script]]] gap_rows.tcl]
