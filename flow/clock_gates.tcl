# CLOCK NETWORK
# Registers behind a net, through buffers and the fine gates under it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clocked_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp* $master] || [string match sg13g2_buf* $master]} {
            set out [lindex [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
            lappend registers {*}[clocked_registers [$out getNet]]
        } elseif {[[$inst getMaster] isSequential]} {
            lappend registers $inst
        }
    }
    return $registers
}

# COARSE GATES
# Each coarse gate stands at the centroid of the registers that it clocks, so that its branch
# starts inside its unit.
set coarse {}
foreach inst [$block getInsts] {
    if {![regexp {^u_[a-z]+_clock_gate\.u_cell$} [$inst getName]]} {
        continue
    }
    set registers [clocked_registers [[$inst findITerm GCLK] getNet]]
    set x 0
    set y 0
    foreach register $registers {
        set box [$register getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $registers]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    lappend coarse [format "%s (%d registers, %.0f %.0f)" [$inst getName] $count \
        [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
}
if {[llength $coarse] != 3} {
    utl::error FLW 930 "Clock gates: expected 3 coarse gates, found [llength $coarse]"
}
puts "Clock gates: [join $coarse {, }] at the centroids of their registers"

# SRAM CLOCK PINS
# A_CLK and A_BIST_CLK leave their gated net while the tree is built, so that the tree balances
# the bank's registers alone. After the tree they join that net again ahead of the registers'
# branch, which gives the macros their clock lead.
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm A_CLK] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "GCLK"} {
            set gate [[$iterm getInst] getName]
        }
    }
    if {$gate eq "" || [[$inst findITerm A_BIST_CLK] getNet] ne $net} {
        utl::error FLW 931 "Clock gates: [$inst getName] has A_CLK and A_BIST_CLK on no gated net of their own"
    }
    [$inst findITerm A_CLK] disconnect
    [$inst findITerm A_BIST_CLK] disconnect
    dict set ::sram_clock_gates [$inst getName] $gate
}
puts "Clock gates: clock pins of [dict size $::sram_clock_gates] SRAMs held apart from the tree"

# BANK GATES
# Each bank's gate stays where placement put it, beside the logic of its enable. The tree
# builder would otherwise move it towards its own clusters, which left the macros later.
foreach gate [dict values $::sram_clock_gates] {
    [$block findInst $gate] setPlacementStatus FIRM
}

# ROOT AND TRUNK
# The root buffer stands under the clk_core pin and drives only the trunk: one buffer halfway to
# each coarse gate, one at the centroid of the bank gates, and one tap beside the root for the
# rest of the free clock (its registers and the fine gates that synthesis hung on it). Root and
# trunk are kept as built, and the tree builder balances the branches below the tap and the
# gates against each other. The bank gates hang high on the trunk, so that the macros' clock
# leads their registers with few delay cells.
proc load_pins {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
}
set clock_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 20}]
set root [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [load_pins $clock_net] \
    -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root_net]
set root_net [[$root findITerm X] getNet]
set ::clock_trunk [list $root]
foreach name [lsort [lmap inst [$block getInsts] { if {![regexp {^u_[a-z]+_clock_gate\.u_cell$} [$inst getName]]} continue; $inst getName }]] {
    lassign [[$block findInst $name] getLocation] x y
    set location [list [expr {($root_x + $x / double($dbu)) / 2}] [expr {($root_y + $y / double($dbu)) / 2}]]
    lappend ::clock_trunk [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $name/CLK] \
        -location $location -buffer_name clock_trunk -net_name clock_trunk_net]
}
set banks [lmap gate [dict values $::sram_clock_gates] { format %s/CLK $gate }]
set x 0.0
set y 0.0
foreach gate [dict values $::sram_clock_gates] {
    lassign [[$block findInst $gate] getLocation] gate_x gate_y
    set x [expr {$x + $gate_x / double($dbu) / [llength $banks]}]
    set y [expr {$y + $gate_y / double($dbu) / [llength $banks]}]
}
lappend ::clock_trunk [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $banks \
    -location [list $x $y] -buffer_name clock_trunk -net_name clock_trunk_net]
set free_loads [lmap pin [load_pins $root_net] { if {[string match clock_trunk* $pin]} continue; set pin }]
set free [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $free_loads \
    -location [list $root_x [expr {$root_y - 20}]] -buffer_name clock_free -net_name clock_free_net]
foreach cell $::clock_trunk {
    set_dont_touch $cell
    set_dont_touch [[$cell findITerm X] getNet]
}
lappend ::clock_trunk $free

# REGISTER CLOCK ROOT
# A buffer under the clk_reg pin drives the register clock's tree, so that the pin sees one short
# wire and one input, as clk_core does. With the tree's buffers hung on the pin, its wire reached
# 0.3 mm, which a timing model can hold only as a lumped pin capacitance.
set reg_net [[$block findBTerm clk_reg] getNet]
set pin_box [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]
set reg_root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [load_pins $reg_net] \
    -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] $root_y] \
    -buffer_name clock_reg_root -net_name clock_reg_root_net]
set_dont_touch $reg_root
detailed_placement
puts "Clock tree: root [$root getName] and [expr {[llength $::clock_trunk] - 1}] trunk buffers, [llength $free_loads] pins on the free tap, [$reg_root getName] under clk_reg"
