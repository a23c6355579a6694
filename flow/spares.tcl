# FIRM PLACEMENT
# Cells placed here are FIRM on legal sites, so that every later legalization, the clock tree and
# the repairs place around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::firm_boxes {}

proc row_at {x y width} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

# The legal span for a list of cells side by side in the row at (x, y), from x on, or an empty
# list where the row is missing or the cells would overlap FIRM cells placed before.
proc span_at {insts x y} {
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set row [row_at $x $y $width]
    if {$row eq ""} {
        return {}
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set right [expr {$x + $width}]
    foreach taken $::firm_boxes {
        lassign $taken left bottom end top
        if {$x < $end && $left < $right && [$box yMin] < $top && $bottom < [$box yMax]} {
            return {}
        }
    }
    list $row $x
}

proc place_span {insts span} {
    lassign $span row x
    set box [$row getBBox]
    set left $x
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    lappend ::firm_boxes [list $left [$box yMin] $x [$box yMax]]
}

# REVISION BITS
# Each pair of tie cells stands on adjacent sites of one row beside the read logic that takes its
# bit, so that a revision change is a short Metal1 and Metal2 edit at the pair.
set pairs {}
foreach inst [$block getInsts] {
    if {[string match *u_revision_bit/u_high [$inst getName]]} {
        set pair [string range [$inst getName] 0 end-7]
        dict set pairs $pair [list $inst [$block findInst $pair/u_low]]
    }
}
if {[dict size $pairs] != 4 || "NULL" in [concat {*}[dict values $pairs]]} {
    utl::error FLW 951 "Revision: expected 4 pairs of tie cells after placement, found [dict size $pairs]"
}
dict for {pair cells} $pairs {
    set load ""
    foreach inst $cells {
        set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] { $iterm isOutputSignal }] 1]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
            }
        }
    }
    if {$load eq ""} {
        utl::error FLW 952 "Revision: $pair drives no read logic"
    }
    lassign [$load getLocation] x y
    set row_box [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
    set span {}
    for {set step 0} {$step < 20 && ![llength $span]} {incr step} {
        set span [span_at $cells $x [expr {$y + $step * $row_height}]]
    }
    if {[llength $span]} {
        place_span $cells $span
    } else {
        utl::error FLW 953 "Revision: no free sites for $pair beside [$load getName]"
    }
}
puts "Revision: [dict size $pairs] pairs of tie cells beside the read logic"

# SPARE CLUSTERS
# A cluster holds the gates and the flop that a small fix needs. Clusters stand on a regular
# grid over the bands of rows outside the macro rows and their halos, so none is in a gap, a
# halo or a keep-out.
set pitch [expr {round($::env(SWD_SPARE_PITCH) * $dbu)}]
set halo [expr {round($::env(SWD_HALO) * $dbu)}]
set gates {
    nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1
    inv sg13g2_inv_2 inv sg13g2_inv_2 buf sg13g2_buf_4 mux2 sg13g2_mux2_1
    xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1
}
set flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]

# Bands: the heights of the core that no macro row and its halo covers.
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend covered [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set bands {}
set bottom [$core yMin]
foreach span [lsort -integer -index 0 $covered] {
    lassign $span low high
    if {$low > $bottom} {
        lappend bands [list $bottom $low]
    }
    set bottom [expr {max($bottom, $high)}]
}
if {[$core yMax] > $bottom} {
    lappend bands [list $bottom [$core yMax]]
}

set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set clusters 0
set grid_row 0
set tie_count 0
set spare_count 0
foreach band $bands {
    lassign $band low high
    set rows [expr {max(1, round(double($high - $low) / $pitch))}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$low + round(($row + 0.5) * ($high - $low) / $rows)}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
            set prefix spare_${grid_row}_$column

            # cells
            set cells {}
            set inputs {}
            foreach {kind name} $gates {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${prefix}_${kind}_[llength $cells]]
                lappend cells $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
            }
            set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
            foreach pin {D SCD SCE CLK} {
                lappend inputs [$flop findITerm $pin]
            }

            # ties: at most eight inputs on a tie cell, the Liberty fanout limit
            set ties {}
            for {set first 0} {$first < [llength $inputs]} {incr first 8} {
                set tie [odb::dbInst_create $block $tie_low ${prefix}_tie_[llength $ties]]
                set net [odb::dbNet_create $block ${prefix}_low_[llength $ties]]
                [$tie findITerm L_LO] connect $net
                foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
                    $iterm connect $net
                }
                lappend ties $tie
            }
            set tie [odb::dbInst_create $block $tie_high ${prefix}_tie_[llength $ties]]
            set net [odb::dbNet_create $block ${prefix}_high]
            [$tie findITerm L_HI] connect $net
            [$flop findITerm RESET_B] connect $net
            lappend ties $tie

            # two rows: ties and the flop below, the gates above
            set lower [concat $ties [list $flop]]
            set row_box [[lindex [$block getRows] 0] getBBox]
            set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
            set left [expr {$x - 14 * $dbu}]
            set found 0
            foreach step {0 2 -2 4 -4 6 -6 8 -8} {
                set base [expr {$y + $step * $row_height}]
                set lower_span [span_at $lower $left $base]
                set upper_span [span_at $cells $left [expr {$base + $row_height}]]
                if {[llength $lower_span] && [llength $upper_span]} {
                    place_span $lower $lower_span
                    place_span $cells $upper_span
                    set found 1
                    break
                }
            }
            if {!$found} {
                utl::error FLW 954 "Spares: no free sites for $prefix at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
            }
            foreach inst [concat $cells [list $flop] $ties] {
                set_dont_touch $inst
            }
            foreach tie $ties {
                set_dont_touch [[lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]] getNet]
            }
            incr clusters
            incr spare_count [expr {[llength $cells] + 1}]
            incr tie_count [llength $ties]
        }
        incr grid_row
    }
}
global_connect
puts [format "Spares: %d clusters of %d gates and 1 flop on a %.0f um grid, %d spare cells and %d tie cells" \
    $clusters [expr {[llength $gates] / 2}] [expr {$pitch / double($dbu)}] $spare_count $tie_count]
