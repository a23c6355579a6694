source [file join [file dirname [file normalize [info script]]] .. flow clock_gates.tcl]
source [file join [file dirname [file normalize [info script]]] new_cells.tcl]
