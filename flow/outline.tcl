# CELL AREA
# Every flop is counted at the area of its scan twin, which replaces it after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight]}]
set cell_area 0.0
set macro_area 0.0
set macro ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro $master
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_dfrbpq_* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# CORE
# Four macros and five gaps set the width, and the starting utilization sets the height.
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set gap $::env(SWD_MACRO_GAP)
set site_width 0.48
set row_height 3.78
set width [expr {ceil((4 * $macro_width + 5 * $gap) / $site_width) * $site_width}]
set height [expr {($cell_area + $macro_area) / $::env(SWD_UTILIZATION) / $width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# FROZEN OUTLINE
# From RTL freeze on the core height is fixed, and the utilization that it gives is only reported.
if {[info exists ::env(SWD_CORE_HEIGHT)] && $::env(SWD_CORE_HEIGHT) ne ""} {
    puts [format "Outline: frozen core height %.2f um, %.2f um at 46%% from this netlist" \
        $::env(SWD_CORE_HEIGHT) $height]
    set height $::env(SWD_CORE_HEIGHT)
}
set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $width $height [expr {($cell_area + $macro_area) / $width / $height}]]

source [file join [file dirname [info script]] revision.tcl]
