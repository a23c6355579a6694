# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)
set out $::env(LAYOUT_OUT)
set block [ord::get_db_block]

# PLAIN NAMES
# The parasitic and activity readers take '/' for hierarchy and drop escaped names of the flat
# layout, so instances and inner nets get plain names first. Port nets keep theirs.
set names [open $out/names.txt w]
set taken {}
foreach inst [$block getInsts] {
    dict set taken [$inst getName] 1
}
foreach net [$block getNets] {
    dict set taken [$net getName] 1
}
set renamed 0
proc plain_name {name} {
    upvar taken taken
    set plain [regsub -all {[^A-Za-z0-9_]} [string map {\\ ""} $name] _]
    while {[dict exists $taken $plain]} {
        append plain _
    }
    dict set taken $plain 1
    return $plain
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        $inst rename [plain_name $name]
        puts $names "[$inst getName] $name"
        incr renamed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] && ![llength [$net getBTerms]]} {
        $net rename [plain_name $name]
        puts $names "[$net getName] $name"
        incr renamed
    }
}
close $names
puts "Plain names: $renamed instances and nets renamed"

# VIEWS
write_def $out/swd.def
write_verilog $out/swd.v

# EXTRACTION
# The platform's rules hold one nominal corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/swd.spef
if {![file exists $out/swd.spef]} {
    puts "PREPARE FAIL: nothing extracted, the layout has no routed wires"
    exit 1
}

# Tie cells drive constant nets that may have no wire, and free spare cells' outputs are open, so
# only other drivers count. A spare that an ECO has wired to loads counts like any other driver.
read_spef $out/swd.spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [lsearch -all -inline -regexp [split $annotation \n] {^\s+\S+/(?!L_LO$|L_HI$)\S+$}] {
    set pin [get_pins -quiet [string trim $line]]
    if {[regexp {^\s+spare_[0-9]+_[0-9]+_} $line] && ($pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] == 0)} {
        continue
    }
    lappend missing $line
}
if {![string match "*unannotated drivers*" $annotation]} {
    puts "PREPARE FAIL: no parasitic annotation report"
    exit 1
}
if {[llength $missing]} {
    puts "PREPARE FAIL: [llength $missing] drivers without parasitics, [lrange $missing 0 2]"
    exit 1
}
puts "PREPARE PASS: $renamed names made plain, parasitics on every driver but tie cells, in $out"
