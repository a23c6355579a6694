# AFTER THE DETAILED PLACEMENT
# The cells at the pins are fixed where the detailed placement put them, and kept from timing
# repair: the later detailed placements (after the clock tree and after global routing) would
# otherwise move them away from the pins to make room for clock buffers and larger cells, as a
# trial layout showed (up to 218 um). Repair then buffers the long wires behind them instead of
# resizing them. The block's flow checks follow and write the placed design.
set port_cells_query_only 1
source [file join [file dirname [file normalize [info script]]] port_cells.tcl]
unset port_cells_query_only
set fixed 0
foreach bterm [port_signal_pins] {
    set inst [port_cell_of $bterm]
    if {$inst eq ""} {
        utl::error FLW 992 "Port cells: no buffer at input [$bterm getName] after placement"
    }
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr fixed
}
puts "Port cells: $fixed cells at the pins fixed and kept from repair"
source [file join [file dirname [file normalize [info script]]] .. flow placed.tcl]
