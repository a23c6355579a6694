# CLOCK OF EACH FLOP
# A flop belongs to the clock port that its clock pin reaches back through clock gates and
# buffers, so the flops behind every gate of clk_core form one domain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_port {net} {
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

set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk_core clk_reg}} {
        utl::error FLW 920 "Scan: [$inst getName] is clocked from '$port', not from a clock port"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# ORDER BY LOCATION
# Flops are taken in bands 30 um high, west to east and back again, from the north edge down,
# and the order is then cut into chains of equal length.
set band 30.0
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set row [expr {int(-$y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
set core_flops [serpentine [dict get $domains clk_core] $band]
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains [serpentine [dict get $domains clk_reg] $band]

# CHAIN ENDS
# The first and the last flop of a chain are port registers (scan_in and scan_out), which the
# tree balances with the other port registers. The registers that drive or take an SRAM pin (in
# the banks and the BIST stages) lag the tree for the SRAM clock lead, and a synchronizer's first
# stage would reach a port unsynchronized, so neither kind ends a chain. The nearest other flop
# in the chain's own order moves to that end.
set first_stage {(_sync|_reset)\.stage(\[[0-9]+\])?\$}
proc free_end {flop first_stage} {
    set name [$flop getName]
    expr {![string match g_bank* $name] && ![string match g_set* $name] && ![regexp $first_stage $name]}
}
set index 0
foreach flops $chains {
    foreach end {last first} {
        set order [expr {$end eq "last" ? [lreverse $flops] : $flops}]
        set position [lsearch -exact [lmap flop $order { free_end $flop $first_stage }] 1]
        if {$position < 0} {
            utl::error FLW 921 "Scan: chain $index has no flop that may stand at its $end place"
        }
        set order [linsert [lreplace $order $position $position] 0 [lindex $order $position]]
        set flops [expr {$end eq "last" ? [lreverse $order] : $order}]
    }
    lset chains $index $flops
    incr index
}

# STITCH
# scan_in[k] feeds the first flop of chain k, each Q feeds the next SCD, and the last Q drives
# scan_out[k] in place of the tie cell that synthesis left on it.
set index 0
foreach flops $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach flop $flops {
        set shift [$flop findITerm SCD]
        $shift disconnect
        $shift connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    $scan_out disconnect
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
    }
    $scan_out connect $previous
    puts [format "Scan chain %d: %d flops on %s, from %s to %s" $index [llength $flops] \
        [expr {$index < 7 ? "clk_core" : "clk_reg"}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
}
