source [file join [file dirname [file normalize [info script]]] .. flow global_route.tcl]
source [file join [file dirname [file normalize [info script]]] new_cells.tcl]
