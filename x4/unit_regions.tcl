# GAP KEEP-OUTS
source [file join [file dirname [file normalize [info script]]] .. flow keepouts.tcl]

# UNIT REGIONS
# At four lanes every pass cycle crosses the channel twice, from the read registers of one set to
# the butterfly and from the butterfly to the pin registers of the other set. Each bank's own cells
# are fenced along its pin edge and the network's selects into a band on the middle line, so that
# each crossing is one wire from a register to the middle of the channel or back. The regions are
# made before the first global placement, so that the scan chains are stitched by the same places.
set block [ord::get_db_block]
set halo [expr {round($::env(SWD_HALO) * [$block getDbUnitsPerMicron])}]
set density $::env(PLACE_DENSITY)

proc plain {name} {
    string map {\\ ""} $name
}

proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc fence {name insts boxes} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set region [odb::dbRegion_create $block $name]
    set room 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        set room [expr {$room + double($x2 - $x1) * ($y2 - $y1)}]
    }
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    lassign [lindex $boxes 0] x1 y1 x2 y2
    puts [format "Unit regions: %-10s %5d cells in %d box(es) from %.2f %.2f to %.2f %.2f um, %.0f%% full" $name \
        [llength $insts] [llength $boxes] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] \
        [expr {[lindex $boxes end 3] / $dbu}] [expr {100.0 * [area_of $insts] / $room}]]
}

# Combinational cells that feed the given input pins, back to registers and macros.
proc fanin_logic {iterms} {
    set cone [dict create]
    while {[llength $iterms]} {
        set iterms [lassign $iterms iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {![$driver isOutputSignal] || [$master isSequential] || [$master isBlock] || [dict exists $cone $inst]} {
                continue
            }
            dict set cone $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend iterms $input
                }
            }
        }
    }
    return [dict keys $cone]
}

proc data_pins {pattern} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [plain [$inst getName]]]} {
            lappend pins [$inst findITerm D]
        }
    }
    return $pins
}

proc cells_under {prefix} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [string first $prefix [plain [$inst getName]]] == 0} {
            lappend cells $inst
        }
    }
    return $cells
}

# MACROS AND ROWS
# The macros are found by master, and a macro's pin edge is where its first output pin stands.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend banks [list [plain [$inst getName]] $inst [[$iterm getBBox] yMin]]
                break
            }
        }
    }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 8} {
    utl::error FLW 971 "Unit regions: expected 8 SRAM banks, found [llength $banks]"
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set row_bottoms [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set pin_edges [lsort -integer [lmap entry $banks {lindex $entry 2}]]
set half_channel [expr {([lindex $pin_edges end] - [lindex $pin_edges 0]) / 2.0}]
set left [tcl::mathfunc::min {*}[lmap entry $banks {[[lindex $entry 1] getBBox] xMin}]]
set right [tcl::mathfunc::max {*}[lmap entry $banks {[[lindex $entry 1] getBBox] xMax}]]

# BANK BANDS
# Each bank's pin, read and enable registers, its clock gate and the BIST stage of the second bank
# of a set stand in whole rows along its pin edge, as deep as the cells need at the placement
# density.
set low_bands {}
set high_bands {}
foreach entry $banks {
    lassign $entry name macro pin_y
    set prefix "[file dirname $name]/"
    set members [cells_under $prefix]
    set box [$macro getBBox]
    set rows [expr {int(ceil([area_of $members] / $density / [$box dx] / $row_height))}]
    if {$pin_y <= [$box yMin]} {
        foreach y $row_bottoms {
            if {$y + $row_height <= [$box yMin] - $halo} {
                set y2 [expr {$y + $row_height}]
            }
        }
        set y1 [expr {$y2 - $rows * $row_height}]
        lappend high_bands [list $y1 $y2]
    } else {
        foreach y [lreverse $row_bottoms] {
            if {$y >= [$box yMax] + $halo} {
                set y1 $y
            }
        }
        set y2 [expr {$y1 + $rows * $row_height}]
        lappend low_bands [list $y1 $y2]
    }
    fence [lindex [split $prefix .] 0] $members [list [list [$box xMin] $y1 [$box xMax] $y2]]
}

# SELECT BAND
# The lane, peak and BIST read selects take a word from every bank, and the source selects and
# the address logic serve both banks of a column, so they stand on the middle line. No select may
# stand farther than half the channel height from the first register row of either set: that
# bounds the band to the rows between the two limits, whatever the selects' area asks.
set starts [concat [data_pins "u_fft/g_four_lanes.shift_*"] [data_pins "u_network/peak_data*"] \
    [data_pins "u_bist/bist_dout*"] [data_pins "g_bank*.u_bank/pin_data*"] [data_pins "g_bank*.u_bank/pin_address*"]]
set selects {}
foreach inst [fanin_logic $starts] {
    set name [plain [$inst getName]]
    if {[string match "u_network/*" $name] || [string match "u_bist/*" $name]} {
        lappend selects $inst
    }
}
set lowest [expr {[lindex $high_bands 0 1] - $row_height - $half_channel}]
set highest [expr {[lindex $low_bands 0 0] + $row_height + $half_channel}]
foreach y [lreverse $row_bottoms] {
    if {$y >= $lowest} {
        set band_bottom $y
    }
}
set limit_rows [expr {int(floor(($highest - $band_bottom) / $row_height))}]
set rows [expr {int(ceil([area_of $selects] / $density / ($right - $left) / $row_height))}]
if {$rows > $limit_rows} {
    utl::warn FLW 972 "Unit regions: the selects ask for $rows rows, the band holds $limit_rows"
    set rows $limit_rows
}
set band_top [expr {$band_bottom + $rows * $row_height}]
# The BIST read select's bank number comes from the last stage of the port's read pipeline, which
# loads nothing else, so that stage stands in the band with the select.
foreach inst [cells_under "u_bist/read_bank"] {
    if {[regexp {^u_bist/read_bank\[([0-9]+)\]} [plain [$inst getName]] -> bit] && $bit >= 6} {
        lappend selects $inst
    }
}
fence selects $selects [list [list $left $band_bottom $right $band_top]]
