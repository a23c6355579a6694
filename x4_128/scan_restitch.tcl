# SCAN CHAINS BY THE FINAL PLACES
# Release 1.4's scan order (x4_128/scan_order.tcl), with the chain's output end found without
# taking a buffer that also drives functional loads. On the fixed netlist the timing-driven
# placement put one buffer on a frame error counter bit that drove both its logic and the buffer
# to scan_out[4], and the old walk moved that buffer's input to the new chain end. The chains are
# stitched again after the global placement that sets the places, in the same order (bands 30 um
# high, west to east and back, from the north edge down, cut into chains of equal length). Each
# chain then starts at the flop nearest its scan_in pin and ends at the flop nearest its scan_out
# pin, so that the scan ports' wires stay at the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The chains as stitched: from each scan_in pin to a flop's SCD, and from its Q to the next SCD,
# through any buffers and inverter pairs that the timing-driven placement put on the way.
proc scan_next_flop {net} {
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdfrbpq_* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set output [$inst findITerm X]
                if {$output eq "NULL"} {
                    set output [$inst findITerm Y]
                }
                lappend nets [$output getNet]
            }
        }
    }
    return ""
}

proc scan_chain_from {bterm} {
    set flops {}
    set flop [scan_next_flop [$bterm getNet]]
    while {$flop ne ""} {
        lappend flops $flop
        if {[llength $flops] > 100000} {
            utl::error FLW 986 "Scan order: the chain from [$bterm getName] does not end"
        }
        set flop [scan_next_flop [[$flop findITerm Q] getNet]]
    }
    return $flops
}

proc pin_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc flop_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net that feeds a chain's first SCD: the scan_in net after its port buffers.
proc chain_input_net {bterm} {
    set net [$bterm getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm X] getNet]
    }
    return $net
}

# The input pin that takes a chain's last Q: the first port buffer before scan_out, or the pin.
# The walk back stops at a net with any other load, because a buffer there also drives the old
# last flop's functional loads, and moving its input would move them with it.
proc chain_output_term {bterm} {
    set net [$bterm getNet]
    set term $bterm
    while {1} {
        set driver ""
        set sinks [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks != 1} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set term [$inst findITerm A]
        set net [$term getNet]
    }
    return $term
}

# Flops by chain domain, as the chains hold them now.
set scan_domains [dict create]
for {set index 0} {$index < 8} {incr index} {
    set flops [scan_chain_from [$block findBTerm "scan_in\[$index\]"]]
    if {[llength $flops] == 0} {
        utl::error FLW 987 "Scan order: scan_in\[$index\] reaches no flop"
    }
    set port [scan_clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
    foreach flop $flops {
        lassign [flop_centre $flop] x y
        dict lappend scan_domains $port [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $flop]
    }
}
if {[lsort [dict keys $scan_domains]] ne {clk_core clk_reg}} {
    utl::error FLW 988 "Scan order: chains on [dict keys $scan_domains], expected clk_core and clk_reg"
}

proc scan_serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set row [expr {int(-$y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

set scan_chains {}
set core_flops [scan_serpentine [dict get $scan_domains clk_core] 30.0]
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    lappend scan_chains [lrange $core_flops [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
}
lappend scan_chains [scan_serpentine [dict get $scan_domains clk_reg] 30.0]

# CHAIN ENDS AT THE PINS
# A chain's ends take no register of an SRAM pin (they lag the tree for the SRAM lead) and no
# synchronizer's first stage (it would reach a port unsynchronized), as in the block's chains.
# Of the others in the chain's domain, the flop nearest the pin takes each end.
set first_stage {(_sync|_reset)\.stage(\[[0-9]+\])?\$}
proc scan_free_end {flop first_stage} {
    set name [$flop getName]
    expr {![string match g_bank* $name] && ![string match g_set* $name] && ![regexp $first_stage $name]}
}
set taken [dict create]
set ends {}
for {set index 0} {$index < 8} {incr index} {
    set domain [expr {$index < 7 ? [lrange $scan_chains 0 6] : [list [lindex $scan_chains 7]]}]
    set pair {}
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        lassign [pin_centre [$block findBTerm $port]] px py
        set best ""
        set best_distance 0
        foreach chain $domain {
            foreach flop $chain {
                if {[dict exists $taken $flop] || ![scan_free_end $flop $first_stage]} continue
                lassign [flop_centre $flop] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $flop
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 989 "Scan order: no flop may end chain $index at $port"
        }
        dict set taken $best 1
        lappend pair $best
    }
    lappend ends $pair
}
# The rest of each domain is cut again into chains of equal length, in the same order.
set rest [lmap flop $core_flops { if {[dict exists $taken $flop]} continue; set flop }]
set count [llength $rest]
set middles {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend middles [lrange $rest [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
}
lappend middles [lmap flop [lindex $scan_chains 7] { if {[dict exists $taken $flop]} continue; set flop }]
set index 0
foreach flops $middles {
    lassign [lindex $ends $index] first last
    lset scan_chains $index [concat [list $first] $flops [list $last]]
    incr index
}

# Buffers and inverters that drove only the old scan connections are taken out with their nets.
proc scan_drop_dead {name} {
    set block [ord::get_db_block]
    set dropped 0
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            if {$driver eq ""} {
                odb::dbNet_destroy $net
            }
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr dropped
        set net $input
    }
    return $dropped
}

# STITCH
set index 0
set scan_links {}
foreach flops $scan_chains {
    set in_net [chain_input_net [$block findBTerm "scan_in\[$index\]"]]
    set out_term [chain_output_term [$block findBTerm "scan_out\[$index\]"]]
    lappend scan_links [list $in_net $out_term $flops]
    incr index
}
set old_nets {}
foreach link $scan_links {
    foreach flop [lindex $link 2] {
        set shift [$flop findITerm SCD]
        lappend old_nets [[$shift getNet] getName]
        $shift disconnect
    }
}
set index 0
foreach link $scan_links {
    lassign $link in_net out_term flops
    set previous $in_net
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    lappend old_nets [[$out_term getNet] getName]
    $out_term disconnect
    $out_term connect $previous
    lassign [pin_centre [$block findBTerm "scan_in\[$index\]"]] px py
    lassign [flop_centre [lindex $flops 0]] fx fy
    set in_distance [expr {(abs($fx - $px) + abs($fy - $py)) / double($dbu)}]
    lassign [pin_centre [$block findBTerm "scan_out\[$index\]"]] px py
    lassign [flop_centre [lindex $flops end]] fx fy
    set out_distance [expr {(abs($fx - $px) + abs($fy - $py)) / double($dbu)}]
    puts [format "Scan order: chain %d, %d flops on %s, from %s (%.0f um from scan_in) to %s (%.0f um from scan_out)" \
        $index [llength $flops] [expr {$index < 7 ? "clk_core" : "clk_reg"}] [[lindex $flops 0] getName] $in_distance \
        [[lindex $flops end] getName] $out_distance]
    incr index
}
set dropped 0
foreach name [lsort -unique $old_nets] {
    incr dropped [scan_drop_dead $name]
}
puts "Scan order: $dropped buffers and inverters of the old scan connections taken out"
