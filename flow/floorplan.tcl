# MACROS
# The SRAMs are found by master. In name order the first four are set A (banks 0 to 3) and the
# others set B, so that bank k of set A stands above bank k of set B.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list [$inst getName] $inst]
    }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 8} {
    utl::error FLW 901 "Floorplan: expected 8 SRAM banks, found [llength $banks]"
}
set master [[lindex $banks 0 1] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# ROWS
# Set B stands flush with the south core edge, its pins facing up into the channel. Set A faces
# it across the channel, pins down, and leaves the north region above it, sized as a share of the
# area beside the macros. Gaps between and beside the macros are equal.
set site_width 0.48
set row_height 3.78
set gap [expr {($core_width - 4 * $macro_width) / 5}]
set free_area [expr {$core_width * $core_height - 8 * $macro_width * $macro_height}]
set north [expr {$::env(SWD_NORTH_SHARE) * $free_area / $core_width}]
set set_b_y $core_bottom
set set_a_y [expr {$core_bottom + floor(($core_height - $north - $macro_height) / $row_height) * $row_height}]
set index 0
foreach entry $banks {
    lassign $entry name inst
    set column [expr {$index % 4}]
    set x [expr {$core_left + round(($gap + $column * ($macro_width + $gap)) / $site_width) * $site_width}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $set_a_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $set_b_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
    incr index
}
puts [format "Floorplan: gaps %.2f um, channel %.2f um, north region %.2f um" $gap \
    [expr {$set_a_y - $core_bottom - $macro_height}] [expr {$core_bottom + $core_height - $set_a_y - $macro_height}]]

# HALOS AND GAPS
# No row is left within the halo of a macro, so neither placer puts a cell there. The rows beside
# the macros, in the gaps and at the row ends, go too, so that the gaps carry only wires: rails
# there would need straps of their own, whose via stacks block the gaps' vertical tracks.
cut_rows -halo_width_x $::env(SWD_HALO) -halo_width_y $::env(SWD_HALO)
set halo [expr {round($::env(SWD_HALO) * [$block getDbUnitsPerMicron])}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach entry $banks {
        set macro [[lindex $entry 1] getBBox]
        if {[$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "Floorplan: $removed rows beside the macro rows removed"
