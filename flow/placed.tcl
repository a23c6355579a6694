# FLOW CHECKS
# The flow stops on an unconstrained endpoint, an illegal macro or an unconnected supply.
with_output_to_variable setup {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}

# Spare flops have their clock pin tied low until an ECO uses them, so they are the only
# registers without a clock. Their pins are taken out of the list, and nothing else is.
set spare_clocks [regexp -all -line {^  spare_[0-9]+_[0-9]+_flop/CLK$} $setup]
set setup [regsub -all -line {^  spare_[0-9]+_[0-9]+_flop/CLK\n?} $setup ""]
set setup [regsub -line "^Warning: There are $spare_clocks unclocked register/latch pins\\.\n?" $setup ""]
if {[string trim $setup] ne ""} {
    utl::error FLW 910 "Constraints leave paths untimed:\n$setup"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        utl::error FLW 911 "Macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 912 "Macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 913 "Macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 914 "Macro $name overlaps [$other getName]"
        }
    }
}
with_output_to_variable placement { check_placement -verbose }
if {[string trim $placement] ne ""} {
    utl::error FLW 915 "Placement is not legal:\n$placement"
}

# Cells that placement added join the supply nets before the grid is checked.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 916 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# PLACED DESIGN
write_def $::env(RESULTS_DIR)/3_place.def

# WORST PATH BY UNIT
# A unit is the first level of the instance name, and the eight SRAM wrappers count as one.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set units {}
foreach pin [all_registers -data_pins] {
    set name [file dirname [get_full_name $pin]]
    set unit swd
    if {[string first / $name] > 0} {
        set unit [lindex [split $name /] 0]
    }
    if {[string match g_bank* $unit]} {
        set unit banks
    }
    dict lappend units $unit $pin
}
set summary {}
dict for {unit pins} $units {
    lappend summary [format "%-12s %6d endpoints  worst setup slack %8.3f ns" $unit [llength $pins] \
        [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]]
}
set file [open $report w]
puts $file [join $summary \n]
close $file
dict for {unit pins} $units {
    report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 3 >> $report
}

# SRAM READ AND INPUT HOLD
# Hold at the SRAM inputs is reported at both corners with equal clock arrivals. The macros'
# clock lead comes with the clock tree.
set sram_out [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *] -filter "direction == output"]
set sram_in [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *] -filter "direction == input"]
report_checks -path_delay max -through $sram_out -fields {slew cap fanout} -digits 3 >> $report
foreach corner {slow fast} {
    with_output_to_variable ends {
        report_checks -path_delay min -to $sram_in -corner $corner -format end -group_path_count 100000 -slack_max 0.0
    }
    set failing [regexp -all -line {VIOLATED} $ends]
    set file [open $report a]
    puts $file "SRAM input hold at $corner: $failing of [llength $sram_in] pins fail"
    close $file
    report_checks -path_delay min -to $sram_in -corner $corner -fields {slew cap fanout} -digits 3 >> $report
}
