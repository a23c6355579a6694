# DESIGN
foreach lef $::env(PATHS_LEFS) { read_lef $lef }
foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
read_def $::env(PATHS_DEF)

# PARASITICS AND CONSTRAINTS
# The port budgets count from the built tree's mean arrival, which the constraints measure while
# they are read, so the parasitics go in first. The extractor writes "|" as its divider, because
# the flat layout keeps "/" inside instance names.
set_hierarchy_separator |
read_spef $::env(PATHS_SPEF)
set_hierarchy_separator /
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Spare cells and tie cells have no extracted load. Any other driver without parasitics fails the
# run once a listed path passes it.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> bare partial]} {
    error "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name ne "" && ![string match Found* $name]} { dict set unannotated $name 1 }
}
if {[dict size $unannotated] != $bare + $partial} {
    error "read [dict size $unannotated] of [expr {$bare + $partial}] drivers without full parasitics"
}

proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }
proc fF {farads} { format %.2f [expr {$farads * 1e15}] }
proc is_macro {pin} {
    expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
}
proc load {net} { $net capacitance [sta::cmd_scene] max }
proc span {net} {
    set box [[sta::sta_to_db_net $net] getTermBBox]
    format %.1f [expr {double([$box dx] + [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc side {edge} { expr {$edge eq "^" ? "rise" : "fall"} }

# PATHS
# The worst path of every endpoint below the limit, walked point by point. Each point after the
# first is either the output of a cell or a load pin of a net.
set limit $::env(PATHS_SLACK_LIMIT)
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10000000 \
              -endpoint_path_count 1 -slack_max $limit]
set records {}
foreach end $ends {
    if {[$end slack] >= $limit * 1e-9} continue
    set points [get_property $end points]
    set start [[lindex $points 0] pin]
    set endpoint [$end pin]

    # The full path runs back from the endpoint through the launch clock pin to the clock source.
    set launch_clock ""
    set launch_pin NULL
    set launch_edge ^
    if {[regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) } [[lindex $points 0] tag] -> launch_clock launch_edge]} {
        set pins [[$end path] pins]
        set at [lsearch -exact $pins $start]
        if {![$start is_top_level_port] && $at >= 0 && $at + 1 < [llength $pins]} { set launch_pin [lindex $pins $at+1] }
    }
    set capture_clock ""
    set capture_pin NULL
    set capture_edge ^
    if {[$end target_clk] ne "NULL"} {
        set capture_clock [get_full_name [$end target_clk]]
        set capture_path [$end target_clk_path]
        if {$capture_path ne "NULL"} {
            set capture_pin [$capture_path pin]
            regexp {^\S+ \S+ ([\^v])min } [$capture_path tag] -> capture_edge
        }
    }

    set cells 0
    set logic 0
    set stage_delay 0.0
    set net_delay 0.0
    set worst {{} {} 0 0 0 0}
    set worst_net {{} 0 0 0}
    set stages {}
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set delay [expr {[$point arrival] - [$previous arrival]}]
        set driver [$previous pin]
        if {[$pin is_load]} {
            if {[dict exists $unannotated [get_full_name $driver]]} {
                error "[get_full_name $driver] drives a listed path without parasitics"
            }
            set net_delay [expr {$net_delay + $delay}]
            if {$delay > [lindex $worst_net 1]} {
                set net [$driver net]
                set worst_net [list [get_full_name $net] $delay [llength [sta::net_load_pins $net]] [load $net]]
            }
        } else {
            incr cells
            set stage_delay [expr {$stage_delay + $delay}]
            set view [[$pin instance] liberty_cell]
            if {![$view is_buffer] && ![$view is_inverter]} { incr logic }
            set transition [[lindex [$pin vertices] end] slew [side [$point edge]] max]
            set net [$pin net]
            set stage [list [get_full_name [$pin instance]] [$view name] $delay $transition [load $net] [span $net]]
            lappend stages "[lindex $stage 0]=[lindex $stage 1]:[ns $delay]:[ns $transition]:[fF [lindex $stage 4]]:[lindex $stage 5]"
            if {$delay > [lindex $worst 2]} { set worst $stage }
        }
        set previous $point
    }

    lappend records [list [$end slack] $start $endpoint $launch_clock $capture_clock [$end check_role] \
        $launch_pin $launch_edge $capture_pin $capture_edge [$end target_clk_delay] [[lindex $points 0] arrival] \
        [$end data_arrival_time] $cells $logic $stage_delay $net_delay $worst $worst_net $stages]
}

# CLOCK ARRIVALS
# Arrivals are asked for only after the search, because asking for one frees the paths found.
# The skew is taken between the midpoints of early and late arrival, which leaves the derates out.
proc arrival {pin edge} {
    if {$pin eq "NULL"} { return {0.0 0.0} }
    set side [side $edge]
    list [expr {[get_property $pin arrival_max_$side] * 1e-9}] \
        [expr {([get_property $pin arrival_min_$side] + [get_property $pin arrival_max_$side]) * 0.5e-9}]
}

set out [open $::env(PATHS_OUT) w]
puts $out [join {slack startpoint endpoint launch_clock capture_clock check
    launch_latency capture_latency skew arrival cells logic_cells cell_delay launch_delay net_delay
    worst_cell worst_master worst_delay worst_transition worst_load worst_span
    worst_net worst_net_delay worst_net_fanout worst_net_load
    start_sram_pin end_sram_pin stages} \t]
foreach record $records {
    lassign $record slack start endpoint launch_clock capture_clock check launch_pin launch_edge \
        capture_pin capture_edge capture_latency first_arrival data_arrival cells logic stage_delay net_delay \
        worst worst_net stages
    lassign [arrival $launch_pin $launch_edge] launch_latency launch_middle
    lassign [arrival $capture_pin $capture_edge] capture_late capture_middle
    set skew [expr {$launch_pin eq "NULL" || $capture_pin eq "NULL" ? 0.0 : $capture_middle - $launch_middle}]
    set launch_delay [expr {$first_arrival - $launch_latency}]
    lassign $worst worst_cell worst_master worst_delay worst_transition worst_load worst_span
    lassign $worst_net net_name worst_net_delay net_fanout net_load
    puts $out [join [list [ns $slack] [get_full_name $start] [get_full_name $endpoint] \
        $launch_clock $capture_clock $check [ns $launch_latency] [ns $capture_latency] [ns $skew] \
        [ns $data_arrival] $cells $logic [ns [expr {$stage_delay + $launch_delay}]] [ns $launch_delay] [ns $net_delay] \
        $worst_cell $worst_master [ns $worst_delay] [ns $worst_transition] [fF $worst_load] $worst_span \
        $net_name [ns $worst_net_delay] $net_fanout [fF $net_load] \
        [expr {[is_macro $start] ? [get_full_name $start] : ""}] \
        [expr {[is_macro $endpoint] ? [get_full_name $endpoint] : ""}] [join $stages " "]] \t]
}
close $out
puts "PATHS: $bare drivers without parasitics and $partial with part, none on a listed path"
puts "PATHS: [llength $records] endpoints with setup slack below $limit ns, worst [format %.5f [worst_slack -max]] ns"
