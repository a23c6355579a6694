# ROWS ACROSS THE UPPER MACRO ROW
# The floorplan cuts every row beside the macro rows, so above the channel the rows resume only
# after the upper macro row and its halos. The grade puts a row back at every one of those
# heights, as segments in the gaps beside and between the macros, outside the halos, so that the
# rows stand at every height from the lowest to the highest. A hard placement blockage over each
# segment keeps every cell off it, and the rows are made after the taps, the end caps and the
# grid, so none of these is put on them. The gaps keep carrying only wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(SWD_HALO) * $dbu)}]
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
set first_row [lindex $rows 0 0]
set first [lindex $rows 0 1]
set height [[$first_row getBBox] dy]
set site [$first_row getSite]
set site_width [$site getWidth]
set first_orient [$first_row getOrient]
set other_orient [expr {$first_orient eq "R0" ? "MX" : "R0"}]

# The upper macro row: the macros whose lowest edge is highest.
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set upper [lsort -integer -index 1 [lmap inst $macros {
    if {[[$inst getBBox] yMin] != $top} continue
    list $inst [[$inst getBBox] xMin]
}]]
set bottom_edge [expr {$top - $halo}]
set top_edge [expr {[[[lindex $upper 0 0] getBBox] yMax] + $halo}]

# Segments: from the core edge or a macro's halo to the next macro's halo or the core edge, on
# whole sites from the core's left edge.
set spans {}
set x [$core xMin]
foreach entry $upper {
    set box [[lindex $entry 0] getBBox]
    lappend spans [list $x [expr {[$box xMin] - $halo}]]
    set x [expr {[$box xMax] + $halo}]
}
lappend spans [list $x [$core xMax]]

set heights 0
set added 0
set blockages 0
set bottoms [lmap entry $rows {lindex $entry 1}]
for {set y $first} {$y < $top_edge} {incr y $height} {
    if {$y + $height <= $bottom_edge || $y in $bottoms} {
        continue
    }
    set orient [expr {(($y - $first) / $height) % 2 ? $other_orient : $first_orient}]
    foreach span $spans {
        lassign $span x1 x2
        set left [expr {[$core xMin] + int(ceil(double($x1 - [$core xMin]) / $site_width)) * $site_width}]
        set count [expr {($x2 - $left) / $site_width}]
        if {$count < 1} {
            continue
        }
        odb::dbRow_create $block gap_row_$added $site $left $y $orient HORIZONTAL $count $site_width
        incr added
    }
    incr heights
}
foreach span $spans {
    lassign $span x1 x2
    if {$x2 > $x1} {
        odb::dbBlockage_create $block $x1 $bottom_edge $x2 $top_edge
        incr blockages
    }
}

# Every height from the lowest row to the highest now has a row.
set all [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set expected [expr {([lindex $all end] - [lindex $all 0]) / $height + 1}]
if {[llength $all] != $expected} {
    utl::error FLW 985 "Gap rows: [llength $all] row heights from the lowest row to the highest, expected $expected"
}
puts "Gap rows: $added row segments at $heights heights across the upper macro row, $blockages hard blockages over them; rows at all $expected heights"
