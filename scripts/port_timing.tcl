foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
if {$::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
    report_parasitic_annotation
}

# CONSTRAINTS
# With TIMING_SIGNOFF_SDC the constraints source sign-off's sdc.tcl, and the port budgets follow
# the built tree as they do at sign-off. Without it they must stand alone, so any trace of that
# file fails the session.
if {$::env(TIMING_SIGNOFF_SDC)} { set ::clock_tree_built 1 }
foreach sdc $::env(TIMING_SDC) { read_sdc $sdc }
if {!$::env(TIMING_SIGNOFF_SDC) && [info commands at_mean_arrival] ne ""} {
    error "the constraints sourced sign-off's sdc.tcl"
}

set out [open $::env(TIMING_OUT) w]
proc emit {args} { puts $::out [join $args \t] }
proc ns {value} { format %.6f $value }
proc seconds {value} { format %.6f [expr {$value * 1e9}] }

# CLOCK ARRIVAL AT THE REGISTERS
# Each rising-edge register counts at the midpoint of its early and late arrival. Macros and
# clock gates are no sinks of the tree and are left out.
if {$::env(TIMING_SINKS)} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set total 0.0
        set count 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_lib_cells -of_objects [$pin instance]]
            if {[string match RM_IHPSG13_* [get_name $cell]]} continue
            if {[llength [get_pins -of_objects [$pin instance] -filter "direction == output && is_clock == 1"]]} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} continue
            set middle [expr {($early + $late) / 2}]
            emit sink $name [get_full_name $pin] [ns $middle]
            set total [expr {$total + $middle}]
            incr count
        }
        if {$count == 0} { error "no register of $name has a clock arrival" }
        emit mean $name [ns [expr {$total / $count}]] $count
    }
}

# PATHS AT THE PORTS
# Worst path of every endpoint whose path starts or ends at a port, then the worst of each port.
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
        set endpoint [get_full_name [$end pin]]
        set startpoint [get_full_name [get_property $end startpoint]]
        if {[string first / $endpoint] >= 0 && [string first / $startpoint] >= 0} continue
        emit end $side $endpoint $startpoint [seconds [$end slack]] [seconds [$end data_arrival_time]]
    }
}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set name [get_full_name $port]
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set worst ""
        set arrival ""
        foreach end [find_timing_paths $where $port -path_delay $side -group_path_count 1] {
            if {$worst eq "" || [$end slack] < $worst} {
                set worst [$end slack]
                set arrival [$end data_arrival_time]
            }
        }
        if {$worst eq ""} {
            emit port $name $direction $side none none
        } else {
            emit port $name $direction $side [seconds $worst] [seconds $arrival]
        }
    }
}
close $out
puts "PORT TIMING: wrote $::env(TIMING_OUT)"
