# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist

proc fail {what detail} {
    puts "FAIL $what: $detail"
    puts "CLOCK BRANCHES FAIL"
    exit 1
}

foreach variable {BRANCH_DEF BRANCH_SPEF BRANCH_SDC} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        fail inputs "$variable names no file"
    }
}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/${sram_master}_fast_1p32V_m55C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/${sram_master}.lef
if {[catch {read_def $::env(BRANCH_DEF)} message]} {
    fail layout $message
}
if {[catch {read_sdc $::env(BRANCH_SDC)} message]} {
    fail constraints $message
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# One extracted file serves both corners, so corner RC spread is left out.
if {[catch {read_spef -corner slow $::env(BRANCH_SPEF); read_spef -corner fast $::env(BRANCH_SPEF)} message]} {
    fail parasitics $message
}

# Names in the layout's own spelling, where the layout was given plain names.
set original {}
if {[info exists ::env(BRANCH_NAMES)] && $::env(BRANCH_NAMES) ne ""} {
    set file [open $::env(BRANCH_NAMES)]
    while {[gets $file line] >= 0} {
        dict set original [lindex $line 0] [string map {\\ ""} [lindex $line 1]]
    }
    close $file
}
proc spelled {name} {
    if {[dict exists $::original $name]} {
        return [dict get $::original $name]
    }
    return [string map {\\ ""} $name]
}

# TREE WALK
# Buffers, inverters and delay cells carry their branch down and add a level. Each coarse gate
# and bank gate on the free clock starts a branch of its own, and a fine gate on the free clock
# puts its registers in the fine-gated branch. Fine gates under a coarse or bank gate stay in
# that branch. Gates add no level.
set tree_cell {^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)}
proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}
set sinks {}
set buffers {}
set gates {}
set others {}
proc gate_branch {name} {
    set name [spelled $name]
    if {[regexp {^u_([a-z]+)_clock_gate\.u_cell$} $name -> unit]} {
        return [list coarse $unit]
    }
    if {[regexp {^g_bank\[([0-9]+)\]\.u_bank/u_clock_gate\.u_cell$} $name -> bank]} {
        return [list bank bank$bank]
    }
    return [list fine ""]
}
proc walk {net branch level} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set name [$inst getName]
        set out [output_net $inst]
        if {[regexp $::tree_cell $master] && $pin eq "A"} {
            dict set ::buffers $name [list $branch [expr {$level + 1}]]
            if {$out ne "NULL"} {
                walk $out $branch [expr {$level + 1}]
            }
        } elseif {[string match sg13g2_*gcp* $master] && $pin eq "CLK"} {
            lassign [gate_branch $name] kind unit
            set below $branch
            if {$branch eq "free trunk"} {
                set below [expr {$kind eq "fine" ? "free fine-gated" : $unit}]
            }
            dict set ::gates $name [list $kind $branch $below]
            if {$out ne "NULL"} {
                walk $out $below $level
            }
        } elseif {$master eq $::sram_master && $pin in {A_CLK A_BIST_CLK}} {
            lappend ::sinks [list $name/$pin "$branch macros" $level]
        } elseif {[[$inst getMaster] isSequential] && $pin eq "CLK"} {
            lappend ::sinks [list $name/$pin [expr {[string match bank* $branch] ? "$branch registers" : $branch}] $level]
        } elseif {[string match sg13g2_antenna* $master]} {
            # Antenna diodes on clock wires
            continue
        } else {
            lappend ::others $name/$pin
        }
    }
}

foreach {port branch} {clk_core "free trunk" clk_reg clk_reg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock net" "no net on the $port port"
    }
    set net [$bterm getNet]
    if {[llength [$net getITerms]] == 0} {
        fail "clock net" "$port drives no pin"
    }
    walk $net $branch 0
}
if {[llength $others]} {
    fail "clock tree" "[llength $others] clock pins that are neither tree cells nor sinks, [lrange $others 0 2]"
}

# COARSE AND BANK GATES
# Every coarse gate and every macro's bank gate must hang on the free clock.
set found {}
dict for {name gate} $gates {
    lassign $gate kind parent unit
    if {$kind ne "fine" && $parent eq "free trunk"} {
        lappend found $unit
    }
}
set missing [lmap unit {engine fit peak} { if {$unit in $found} continue; set unit }]
if {[llength $missing]} {
    fail "coarse gates" "none on the free clock for [join $missing {, }]"
}
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $sram_master} continue; set inst }]
if {[llength $macros] != 8} {
    fail "bank gates" "[llength $macros] macros of $sram_master, expected 8"
}
foreach macro $macros {
    if {![regexp {^g_bank\[([0-9]+)\]} [spelled [$macro getName]] -> bank]} {
        fail "bank gates" "macro [spelled [$macro getName]] sits in no bank"
    }
    if {"bank$bank" ni $found} {
        fail "bank gates" "no gate of bank $bank on the free clock"
    }
    foreach pin {A_CLK A_BIST_CLK} {
        if {![llength [lsearch -all -index 0 -exact $sinks [$macro getName]/$pin]]} {
            fail "bank gates" "[spelled [$macro getName]]/$pin is not reached from clk_core"
        }
    }
}

# Free-clock buffers that lead to a gate form the trunk, the others only reach free registers.
proc reaches_gate {name} {
    set out [output_net [$::block findInst $name]]
    if {$out eq "NULL"} {
        return 0
    }
    foreach iterm [$out getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[dict exists $::gates [$load getName]]} {
            return 1
        }
        if {[dict exists $::buffers [$load getName]] && [reaches_gate [$load getName]]} {
            return 1
        }
    }
    return 0
}

# BUFFERS BY BRANCH
# In a bank a buffer counts for the macros when only macro pins lie below it.
set sink_branch {}
foreach sink $sinks {
    dict set sink_branch [lindex $sink 0] [lindex $sink 1]
}
proc macro_only {name} {
    set out [output_net [$::block findInst $name]]
    if {$out eq "NULL"} {
        return 0
    }
    set macro 0
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set pin "[$load getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $::sink_branch $pin]} {
            if {![string match "* macros" [dict get $::sink_branch $pin]]} {
                return 0
            }
            set macro 1
        } elseif {[dict exists $::buffers [$load getName]]} {
            if {![macro_only [$load getName]]} {
                return 0
            }
            set macro 1
        } elseif {[dict exists $::gates [$load getName]]} {
            return 0
        }
    }
    return $macro
}
set counts {}
set trunk 0
dict for {name buffer} $buffers {
    set branch [lindex $buffer 0]
    if {[string match bank* $branch]} {
        set branch [expr {[macro_only $name] ? "$branch macros" : "$branch registers"}]
    } elseif {$branch eq "free trunk" && [reaches_gate $name]} {
        incr trunk
    }
    dict incr counts $branch
}

# ARRIVALS
# Rising-edge clock arrival, midway between early and late.
proc arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 5 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        set name [get_full_name $pin]
        fail "arrivals" "no rising clock arrival at [spelled [file dirname $name]]/[file tail $name] at the $corner corner"
    }
    expr {($early + $late) / 2.0}
}
set rows {}
foreach sink $sinks {
    lassign $sink name branch level
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "arrivals" "the timer has no pin $name"
    }
    dict lappend rows $branch [list $level [arrival $pin slow] [arrival $pin fast] [get_property $pin slew_max]]
}

# BRANCH TABLE
set order {"free trunk" "free fine-gated" engine fit peak}
foreach bank {0 1 2 3 4 5 6 7} {
    lappend order "bank$bank macros" "bank$bank registers"
}
lappend order clk_reg
foreach branch [dict keys $rows] {
    if {$branch ni $order} {
        lappend order $branch
    }
}
puts ""
puts [format "%-16s %6s %7s %7s   %-19s   %-19s %7s" branch sinks buffers levels \
    "slow min/max skew" "fast min/max skew" slew]
foreach branch $order {
    if {![dict exists $rows $branch]} {
        fail "branch" "no clock pin in the $branch branch"
    }
    set sinks_here [dict get $rows $branch]
    set levels [lsort -integer [lmap row $sinks_here { lindex $row 0 }]]
    set columns {}
    foreach index {1 2} {
        set times [lsort -real [lmap row $sinks_here { lindex $row $index }]]
        lappend columns [format "%.3f/%.3f %.3f" [lindex $times 0] [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    set slew [tcl::mathfunc::max {*}[lmap row $sinks_here { lindex $row 3 }]]
    set count [expr {[dict exists $counts $branch] ? [dict get $counts $branch] : 0}]
    puts [format "%-16s %6d %7d %7s   %-19s   %-19s %7.3f" $branch [llength $sinks_here] $count \
        "[lindex $levels 0]-[lindex $levels end]" {*}$columns $slew]
}
puts ""
puts "Latency and skew in ns at the clock pins, midway between early and late arrival."
puts "Slew in ns, the worst at a clock pin of the branch at either corner."
puts "Levels count the buffers and delay cells above a clock pin, not the gates."
puts "Of the [dict get $counts {free trunk}] buffers on the free clock, $trunk lead to a gate and the rest only to free registers."
puts "The tree holds [tcl::mathop::+ {*}[dict values $counts]] buffers and delay cells."

# FREE REGISTERS BY UNIT
set units {}
foreach sink $sinks {
    lassign $sink name branch
    if {$branch eq "free trunk"} {
        regsub {[/.\[].*$} [spelled [file dirname $name]] "" unit
        dict incr units $unit
    }
}
puts ""
puts "Ungated registers on clk_core, by unit:"
foreach unit [lsort [dict keys $units]] {
    puts [format "  %-16s %4d" $unit [dict get $units $unit]]
}
puts "CLOCK BRANCHES: [llength $order] branches, [llength $sinks] clock pins, arrivals at both corners"
