# SRAM CLOCK PINS
# Each macro's clock pins go back on the net that their bank's gate drives, ahead of the branch
# of the bank's registers. Registers that still see the macro's clock less than the lead before
# their own get delay cells ahead of their branch, one more each round. The cells and the
# macro's clock net are kept from later repairs.
set block [ord::get_db_block]
set ::block $block
set lead_target [dict create slow $::env(SWD_SRAM_LEAD_SLOW) fast $::env(SWD_SRAM_LEAD_FAST)]
set delay_cell sg13g2_dlygate4sd1_1

source [file join [file dirname [info script]] sram_lead.tcl]

# Register and macro clock pins below a net, through the cells of the tree.
proc pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set outputs [lmap term [$inst getITerms] { if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue; set term }]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || ![llength $outputs]} {
            lappend pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
        } else {
            foreach term $outputs {
                lappend pins {*}[pins_below [$term getNet]]
            }
        }
    }
    return $pins
}

# The highest net of the tree below which every clock pin is a shared register's, through
# buffers only, or the pin itself where its leaf net also clocks others.
proc shared_branch {pin shared} {
    set inst [dict get $::instances [file dirname $pin]]
    set net [[$inst findITerm [file tail $pin]] getNet]
    set branch ""
    while {![llength [lmap below [pins_below $net] { if {[dict exists $shared $below]} continue; set below }]]} {
        set branch $net
        set driver [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; $term getInst }]
        if {[llength $driver] != 1 || ![string match sg13g2_buf_* [[[lindex $driver 0] getMaster] getName]]} {
            break
        }
        set net [[[lindex $driver 0] findITerm A] getNet]
    }
    return $branch
}

# The first delay cell of a branch goes ahead of a buffer that drives the branch, and later
# ones ahead of the first, so that every delay cell drives a single input and the registers see
# a buffer's edge.
proc delay_shared_branches {pins shared cell} {
    set groups {}
    foreach pin $pins {
        set branch [shared_branch $pin $shared]
        dict lappend groups [expr {$branch eq "" ? "pin $pin" : "net [$branch getName]"}] $pin
    }
    dict for {key group} $groups {
        lassign $key kind name
        if {$kind eq "pin"} {
            set loads $group
        } else {
            set loads [lmap iterm [[$::block findNet $name] getITerms] {
                if {[$iterm isOutputSignal]} continue
                format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
            }]
        }
        set first [$::block findInst [file dirname [lindex $loads 0]]]
        if {[llength $loads] != 1 || ![string match sram_lead_buffer* [$first getName]]} {
            set first [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
                -buffer_name sram_lead_buffer -net_name sram_lead_buffer_net]
            lappend ::sram_lead_cells [$first getName]
        }
        lappend ::sram_lead_cells [[insert_buffer -buffer_cell $cell -load_pins [list [$first getName]/A] \
            -buffer_name sram_lead -net_name sram_lead_net] getName]
    }
    dict size $groups
}

proc in_bank {names bank} {
    foreach name $names {
        if {[string first "$bank/" $name] == 0} {
            return 1
        }
    }
    return 0
}

# A buffer beside the pins drives both of them. A stronger one beside the bank's gate drives the
# wire to it, since the single-strength gate would give that wire too slow an edge and the macro
# too late a clock.
set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]
set ::sram_lead_cells {}
set sram_buffers {}
set macros {}
dict for {macro gate} $::sram_clock_gates {
    set inst [$block findInst $macro]
    set net [[[$block findInst $gate] findITerm GCLK] getNet]
    [$inst findITerm A_CLK] connect $net
    [$inst findITerm A_BIST_CLK] connect $net
    lassign [[$inst findITerm A_CLK] getAvgXY] - x y
    set box [$inst getBBox]
    set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + round(12 * $dbu) : [$box yMin] - round(16 * $dbu)}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $macro/A_CLK $macro/A_BIST_CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name sram_clock -net_name sram_clock_net]
    lappend sram_buffers [$buffer getName]
    lassign [[$block findInst $gate] getLocation] x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list [$buffer getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name sram_clock -net_name sram_clock_net]
    lappend sram_buffers [$buffer getName]
    lappend macros $macro
}
estimate_parasitics -placement
lassign [short_leads $macros $lead_target] short worst

# Registers outside the banks that drive or take a macro pin (the BIST port's broadcast
# registers) must lag every macro that they reach. Timing names carry no escapes.
set ::instances {}
foreach inst [$block getInsts] {
    dict set ::instances [string map {\\ ""} [$inst getName]] $inst
}
set shared {}
foreach macro $macros {
    foreach pin [sram_registers $macro] {
        if {![string match g_bank* [get_full_name $pin]]} {
            dict set shared [string map {\\ ""} [get_full_name $pin]] 1
        }
    }
}
set report [open $::env(REPORTS_DIR)/4_sram_clock.rpt w]
puts $report [format "before: %d clock pins short, worst lead slow %.3f ns, fast %.3f ns" \
    [dict size $short] [dict get $worst slow] [dict get $worst fast]]

# A bank's own registers take one cell between the gate and their branch, and the shared
# registers one at the top of their own branch.
for {set round 1} {$round <= 8 && [dict size $short]} {incr round} {
    set cells 0
    dict for {macro gate} $::sram_clock_gates {
        set net [[[$block findInst $gate] findITerm GCLK] getNet]
        set bank [string map {\\ ""} [file dirname $macro]]
        if {![in_bank [dict keys $short] $bank]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $sram_buffers} continue
            format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        lappend ::sram_lead_cells [[insert_buffer -buffer_cell $delay_cell -load_pins $loads \
            -buffer_name sram_lead -net_name sram_lead_net] getName]
        incr cells
    }
    set lagging [lmap name [dict keys $short] { set name [string map {\\ ""} $name]; if {![dict exists $shared $name]} continue; set name }]
    if {[llength $lagging]} {
        incr cells [delay_shared_branches $lagging $shared $delay_cell]
    }
    estimate_parasitics -placement
    lassign [short_leads $macros $lead_target] short worst
    puts $report [format "round %d: %d delay cells, %d clock pins short, worst lead slow %.3f ns, fast %.3f ns" \
        $round $cells [dict size $short] [dict get $worst slow] [dict get $worst fast]]
}
close $report
if {[dict size $short]} {
    utl::warn FLW 941 "Clock tree: [dict size $short] register clock pins lead their SRAM by less than the target"
}
foreach cell [concat $::sram_lead_cells $sram_buffers] {
    set_dont_touch $cell
}
foreach buffer $sram_buffers {
    set_dont_touch [[[$block findInst $buffer] findITerm X] getNet]
}
dict for {macro gate} $::sram_clock_gates {
    set_dont_touch $gate
    set_dont_touch [[[$block findInst $gate] findITerm GCLK] getNet]
}
detailed_placement

# TIMING AFTER THE TREE
# Port budgets now count from the mean clock arrival, so the constraints are read again before
# the repair.
set ::clock_tree_built 1
source $::env(SWD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
