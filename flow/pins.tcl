# CHANNEL
# The tracker and result pins face the channel between the macro rows, at its loader and peak ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set channel_bottom 0
set channel_top 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set channel_bottom [expr {max($channel_bottom, [$box yMax] / double($dbu))}]
    } else {
        set channel_top [expr {min($channel_top, [$box yMin] / double($dbu))}]
    }
}
if {$channel_top <= $channel_bottom} {
    utl::error FLW 902 "Pins: no channel between the macro rows"
}

proc port_names {pattern} {
    lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }]
}

# WEST AND EAST
set channel [format %.2f-%.2f [expr {$channel_bottom + 20}] [expr {$channel_top - 20}]]
set_io_pin_constraint -pin_names [port_names trk_*] -region left:$channel
set_io_pin_constraint -pin_names [port_names res_*] -region right:$channel

# NORTH
# The register file stands in the west of the north region, with the clocks, resets and scan pins
# east of it. The BIST pins stand in two groups right above the gaps between banks 1 and 2 and
# between banks 2 and 3 of set A, so that each BIST net goes straight down one gap to the stages
# in the channel.
set set_a {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ne "MX"} {
        lappend set_a [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set set_a [lsort -integer -index 0 $set_a]
if {[llength $set_a] != 4} {
    utl::error FLW 903 "Pins: expected 4 macros in set A, found [llength $set_a]"
}
proc above_gap {set_a left} {
    set start [expr {[lindex $set_a $left 1] / double($::pins_dbu) - 20}]
    set end [expr {[lindex $set_a [expr {$left + 1}] 0] / double($::pins_dbu) + 20}]
    format top:%.2f-%.2f $start $end
}
set ::pins_dbu $dbu
set_io_pin_constraint -pin_names [port_names reg_*] -region top:[format %.2f-%.2f [expr {0.02 * $die_width}] [expr {0.22 * $die_width}]]
set_io_pin_constraint -pin_names [concat [port_names clk_*] [port_names rst_*] [port_names test_mode] [port_names scan_*]] \
    -region top:[format %.2f-%.2f [expr {0.40 * $die_width}] [expr {0.47 * $die_width}]]
set_io_pin_constraint -pin_names [concat [port_names bist_en] [port_names bist_active] [port_names bist_bank*] \
    [port_names bist_men] [port_names bist_wen] [port_names bist_ren] [port_names bist_addr*] [port_names bist_dout*]] \
    -region [above_gap $set_a 0]
set_io_pin_constraint -pin_names [concat [port_names bist_din*] [port_names bist_bm*]] -region [above_gap $set_a 1]
