source [file join [file dirname [info script]] power.tcl]

# NAMES
# The prepared layout has plain names, and the names file gives each its place in the RTL.
set names {}
set file [open $::env(POWER_NAMES)]
while {[gets $file line] >= 0} {
    dict set names [lindex $line 0] [string map {\\ ""} [lindex $line 1]]
}
close $file

# CLOCK NETWORKS
# Buffers, delay cells and clock gates below each clock pin, down to the registers and macros.
set block [ord::get_db_block]
set part {}
proc walk {net clock} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $::part [$inst getName]]} {
            continue
        }
        if {[string match *gcp* [$master getName]]} {
            dict set ::part [$inst getName] "$clock gates"
        } elseif {[$master isBlock] || [$master isSequential]} {
            continue
        } else {
            dict set ::part [$inst getName] "$clock tree"
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                walk [$output getNet] $clock
            }
        }
    }
}
foreach clock {clk_core clk_reg} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        puts "POWER PARTS FAIL: no port $clock"
        exit 1
    }
    walk [$port getNet] $clock
}

# PARTS
# Every other cell counts to the unit at the top of its RTL name, the banks together.
set scene [sta::cmd_scene]
set totals {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[[[$block findInst $name] getMaster] isBlock]} {
        set group macros
    } elseif {[dict exists $part $name]} {
        set group [dict get $part $name]
    } else {
        set rtl [expr {[dict exists $names $name] ? [dict get $names $name] : $name}]
        set group [lindex [split $rtl "/."] 0]
        if {[string match g_bank* $group]} {
            set group banks
        } elseif {![string match u_* $group]} {
            set group top
        }
    }
    if {![dict exists $totals $group]} {
        dict set totals $group 0.0
    }
    dict set totals $group [expr {[dict get $totals $group] + [lindex [sta::instance_power $inst $scene] 3]}]
}
if {![dict exists $totals "clk_core tree"] || ![dict exists $totals "clk_reg tree"]} {
    puts "POWER PARTS FAIL: no clock tree found"
    exit 1
}
foreach group [lsort [dict keys $totals]] {
    puts [format "PART %-16s %9.4f mW" $group [expr {[dict get $totals $group] * 1e3}]]
}
