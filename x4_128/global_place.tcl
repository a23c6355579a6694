# AFTER THE GLOBAL PLACEMENT
# The grade stitches its scan chains again by the places that this placement set, puts the cells
# at its pins beside them, and then places the spares and the revision pairs as the four-lane part
# does.
set grade_scripts [file dirname [file normalize [info script]]]
source [file join $grade_scripts scan_order.tcl]
source [file join $grade_scripts port_cells.tcl]
source [file join $grade_scripts .. x4 spares.tcl]
