# AFTER THE GLOBAL PLACEMENT
# The grade's steps, with the scan order's end fixed and the input buffers inserted ahead of the
# cells at the pins.
set grade_scripts [file dirname [file normalize [info script]]]
source [file join $grade_scripts scan_restitch.tcl]
source [file join $grade_scripts port_buffers.tcl]
source [file join $grade_scripts port_cells.tcl]
source [file join $grade_scripts .. x4 spares.tcl]
