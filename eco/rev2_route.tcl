# REVISION 2 ECO ON THE ROUTED DATABASE
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# ROUTING SETTINGS
# The flow's own layers and global-route reserves, so that the new wires see the same capacity.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

global_route -start_incremental
source [file join [file dirname [info script]] rev2_edit.tcl]

# NEW WIRES
# Nets that lost a pin are routed anew; the others keep their wires and get new branches. New wire
# keeps to Metal2 and Metal3, so that Metal4, Metal5 and their vias stay as built. A net that already
# has wire higher up is left free, since the router takes up the whole of a net outside its layers.
set low_nets {}
foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    set high 0
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH && [[$decoder getLayer] getRoutingLevel] > 3} {
                set high 1
            }
        }
    }
    if {!$high} {
        lappend low_nets [get_nets $name]
    }
}
set_net_routing -layers Metal2-Metal3 $low_nets
set rerouted {}
foreach name $lost_pins {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1 -no_timing
check_antennas -report_file $::env(ECO_REPORTS)/eco_antenna.rpt

# RECORD
set report [open $::env(ECO_REPORTS)/eco_mapping.rpt w]
puts $report "GATES"
foreach line $mapping {
    puts $report "  $line"
}
puts $report "REVISION"
foreach line $revision_report {
    puts $report "  $line"
}
puts $report "CHANGED NETS ([llength $changed_nets], routed anew [llength $rerouted])"
foreach name [lsort $changed_nets] {
    puts $report [format "  %-44s %s" $name [expr {$name in $rerouted ? "routed anew" : "wire kept, branches added"}]]
}
close $report

write_db $::env(ECO_RESULTS)/6_1_fill.odb
