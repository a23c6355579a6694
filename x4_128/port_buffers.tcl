# INPUT BUFFERS
# The cells at the pins need one buffer behind every input. An input whose net loads more than
# one cell (scan_en and test_mode on the fixed netlist) gets its buffer here, and the port cell
# script then finds it by query and takes it into the region at its pin. That script's own
# insertion is not used, because the inserting command returns the timer's instance, which a
# region refuses.
set port_cells_query_only 1
source [file join [file dirname [file normalize [info script]]] port_cells.tcl]
unset port_cells_query_only

set buffered {}
foreach bterm [port_signal_pins] {
    if {[$bterm getIoType] ne "INPUT" || [port_cell_of $bterm] ne ""} continue
    set pins [lmap iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name port_buffer -net_name port_buffer_net
    if {[port_cell_of $bterm] eq ""} {
        utl::error FLW 993 "Input buffers: [$bterm getName] still loads more than one cell"
    }
    lappend buffered [$bterm getName]
}
puts "Input buffers: [llength $buffered] inputs buffered ([join $buffered {, }])"
