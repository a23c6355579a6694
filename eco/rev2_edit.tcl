# REVISION 2 EDITS
# Connects spare gates for the two STATUS fixes and moves two revision bits on their tie pairs. Cells
# and nets are found by name and by structure, never placed or sized: every cell keeps its master
# and its place. The changed nets are written out for routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_nets {}
set lost_pins {}
set mapping {}

proc fail {message} {
    utl::error FLW 960 "ECO: $message"
}

# Bus indices stand escaped in the database's names, so a bracket in a pattern matches "\[".
proc inst_named {pattern} {
    set pattern [string map [list "\[" "\\\\\\\[" "\]" "\\\\\\\]"] $pattern]
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "expected one cell matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc net_of {inst pin} {
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "net [$net getName] has no cell driver"
}

# A net that loses a pin has its wire taken up; one that only gains pins keeps it, and the router
# adds the branches.
proc mark_changed {net how} {
    if {$net eq "NULL"} {
        return
    }
    if {[lsearch -exact $::changed_nets [$net getName]] < 0} {
        lappend ::changed_nets [$net getName]
    }
    if {$how eq "lost" && [lsearch -exact $::lost_pins [$net getName]] < 0} {
        lappend ::lost_pins [$net getName]
    }
}

# Spares and the revision pairs are dont_touch, and keep it once rewired.
proc with_touch {objects script} {
    set held [lmap object $objects { expr {$object ne "NULL" && [$object isDoNotTouch]} }]
    foreach object $objects {
        if {$object ne "NULL"} { $object setDoNotTouch 0 }
    }
    uplevel 1 $script
    foreach object $objects flag $held {
        if {$object ne "NULL"} { $object setDoNotTouch $flag }
    }
}

proc reconnect {inst pin net} {
    set iterm [pin_of $inst $pin]
    set old [$iterm getNet]
    mark_changed $old lost
    with_touch [list $inst $old $net] {
        $iterm disconnect
        $iterm connect $net
    }
    mark_changed $net gained
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# SPARE CLUSTERS
# A spare gate is free while every input sits on a tie net of its own cluster. A cluster serves
# when it has free gates of every kind asked for; the nearest such cluster to the given point is
# taken, and its gates are handed out in name order.
proc free_gates {} {
    set clusters {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(spare_\d+_\d+)_([a-z0-9]+)_\d+$} [$inst getName] - cluster kind] || $kind eq "tie"} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match ${cluster}_* [[$iterm getNet] getName]])} {
                set free 0
            }
        }
        if {$free} {
            dict lappend clusters $cluster [list $kind $inst]
        }
    }
    return $clusters
}

proc take_spares {kinds x y} {
    set best ""
    set best_distance 0
    dict for {cluster gates} [free_gates] {
        set ok 1
        foreach kind [lsort -unique $kinds] {
            set have [llength [lsearch -all -index 0 $gates $kind]]
            if {$have < [llength [lsearch -all $kinds $kind]]} {
                set ok 0
            }
        }
        if {!$ok} {
            continue
        }
        lassign [centre [lindex $gates 0 1]] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no spare cluster has free $kinds"
    }
    set gates [lsort -index 1 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get [free_gates] $best]]
    set taken {}
    foreach kind $kinds {
        set index [lsearch -index 0 $gates $kind]
        lappend taken [lindex $gates $index 1]
        set gates [lreplace $gates $index $index]
    }
    puts [format "ECO: cluster %s, %.1f um from (%.1f, %.1f), gives %s" $best [expr {$best_distance / $::dbu}] \
        [expr {$x / $::dbu}] [expr {$y / $::dbu}] [lmap inst $taken {$inst getName}]]
    return [list $best $taken]
}

proc map_gate {inst logic} {
    lassign [centre $inst] x y
    lappend ::mapping [format "%-22s %-16s (%7.1f, %7.1f)  %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / $::dbu}] [expr {$y / $::dbu}] $logic]
}

proc register_q {pattern} {
    net_of [inst_named $pattern] Q
}

# STATUS FIT_BUSY
# fit_busy of the status word is bit 128, below it lie pushes, frame_errors, tiles and saturations.
# Its transfer register and the change detection both hang on one buffer behind the fit unit's busy,
# so that buffer's input moves to the new term and its wire to the register file stays.
set res_valid [register_q {u_results/res_valid$*}]
set output_fit [register_q {u_results/output_fit$*}]
set skid_valid [register_q {u_results/skid_valid$*}]
set skid_fit [register_q {u_results/skid_fit$*}]
set record_sent [register_q {u_results/fit_record_sent$*}]

# Besides the register, the bit may feed only the change detection, a gate that also reads the
# register's output.
set status_register [inst_named {u_regs/u_status.transfer[128]$*}]
set status_bit [net_of $status_register D]
set status_held [net_of $status_register Q]
foreach iterm [$status_bit getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $status_register} {
        continue
    }
    if {[lsearch -exact [lmap pin [$inst getITerms] {$pin getNet}] $status_held] < 0} {
        fail "status bit 128 also feeds [$inst getName]"
    }
}
set status_buffer [[driver_of $status_bit] getInst]
if {![string match sg13g2_buf_* [[$status_buffer getMaster] getName]]} {
    fail "status bit 128 is not driven by a buffer"
}
set fit_busy [net_of $status_buffer A]
if {![string match u_fit/* [[[driver_of $fit_busy] getInst] getName]]} {
    fail "the buffer of status bit 128 is not fed from the fit unit"
}

lassign [centre [inst_named {u_results/res_valid$*}]] x0 y0
lassign [centre [inst_named {u_results/skid_fit$*}]] x1 y1
lassign [take_spares {a21oi nand2 nand2 mux2} [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] fit_cluster fit_gates
lassign $fit_gates output_gate skid_gate held_gate busy_mux
set output_clear [new_net eco_fit_output_clear]
set skid_clear [new_net eco_fit_skid_clear]
set record_held [new_net eco_fit_record_held]
set status_fit_busy [new_net eco_status_fit_busy]

reconnect $output_gate A1 $res_valid
reconnect $output_gate A2 $output_fit
reconnect $output_gate B1 $record_sent
reconnect $output_gate Y $output_clear
map_gate $output_gate "Y = !((res_valid & output_fit) | fit_record_sent)"

reconnect $skid_gate A $skid_valid
reconnect $skid_gate B $skid_fit
reconnect $skid_gate Y $skid_clear
map_gate $skid_gate "Y = !(skid_valid & skid_fit)"

reconnect $held_gate A $output_clear
reconnect $held_gate B $skid_clear
reconnect $held_gate Y $record_held
map_gate $held_gate "Y = fit_record_held"

reconnect $busy_mux S $record_held
reconnect $busy_mux A0 $fit_busy
reconnect $busy_mux A1 [$block findNet ${fit_cluster}_high]
reconnect $busy_mux X $status_fit_busy
map_gate $busy_mux "X = fit_record_held ? 1 : fit unit busy"

reconnect $status_buffer A $status_fit_busy

# CFG_PENDING HOLD
# STATUS bit 0 reaches reg_rdata[0] through an o21ai whose two OR inputs make up cfg_pending (one of
# them holds core_configured_seen). The other input moves behind a mux that forces it high while the
# delivered status word still shows the core unconfigured.
set configured_seen [register_q {u_regs/u_configured_sync.q$*}]
set snapshot_configured [register_q {u_regs/u_status.destination_data[131]$*}]
set read_gate [[driver_of [net_of [inst_named {u_regs/reg_rdata[0]$*}] D]] getInst]
set pending_gate ""
foreach iterm [$read_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set inst [[driver_of [$iterm getNet]] getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_o21ai_1"} {
        continue
    }
    set first [[driver_of [net_of $inst A1]] getInst]
    if {[lsearch -exact [lmap pin [$first getITerms] {$pin getNet}] $configured_seen] >= 0} {
        set pending_gate $inst
    }
}
if {$pending_gate eq ""} {
    fail "no o21ai with core_configured_seen feeds reg_rdata 0"
}
set pending_term [net_of $pending_gate A2]

lassign [centre $pending_gate] x0 y0
lassign [centre [inst_named {u_regs/u_status.destination_data[131]$*}]] x1 y1
lassign [take_spares {mux2} [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] pending_cluster pending_gates
set pending_mux [lindex $pending_gates 0]
set pending_held [new_net eco_config_pending_held]

reconnect $pending_mux S $snapshot_configured
reconnect $pending_mux A0 [$block findNet ${pending_cluster}_high]
reconnect $pending_mux A1 $pending_term
reconnect $pending_mux X $pending_held
map_gate $pending_mux "X = snapshot_configured ? [$pending_term getName] : 1"

reconnect $pending_gate A2 $pending_held

# REVISION BITS
# Each bit's read net moves to the other cell of its pair. Its wire stays, and the router moves the
# end that now lands on the wrong cell.
set revision $::env(SWD_REVISION)
set revision_nets {}
set revision_report {}
for {set bit 0} {$bit < 4} {incr bit} {
    set high [inst_named "u_regs/g_revision\[$bit\].u_revision_bit/u_high"]
    set low [inst_named "u_regs/g_revision\[$bit\].u_revision_bit/u_low"]
    set high_net [net_of $high L_HI]
    set low_net [net_of $low L_LO]
    set value [expr {($revision >> $bit) & 1}]
    set read_net [expr {[llength [$high_net getITerms]] > 1 ? $high_net : $low_net}]
    set now [expr {$read_net eq $high_net}]
    if {$now == $value} {
        continue
    }
    set spare_net [expr {$now ? $low_net : $high_net}]
    set old_pin [expr {$now ? [pin_of $high L_HI] : [pin_of $low L_LO]}]
    set new_pin [expr {$now ? [pin_of $low L_LO] : [pin_of $high L_HI]}]
    with_touch [list $high $low $read_net $spare_net] {
        $old_pin disconnect
        $new_pin disconnect
        $old_pin connect $spare_net
        $new_pin connect $read_net
    }
    lappend revision_nets [$read_net getName]
    mark_changed $read_net kept
    mark_changed $spare_net kept
    lappend revision_report "bit $bit set to $value: net [$read_net getName] moved from [[$old_pin getInst] getName] to [[$new_pin getInst] getName]"
    puts "ECO: revision [lindex $revision_report end]"
}

