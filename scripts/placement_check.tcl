# LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(PLACEMENT_DEF)

# REGIONS
set block [ord::get_db_block]
set regions [llength [$block getRegions]]
set members 0
foreach group [$block getGroups] {
    incr members [llength [$group getInsts]]
}
if {$regions == 0 || $members == 0} {
    puts "PLACEMENT CHECK FAIL: no regions or no members in $::env(PLACEMENT_DEF)"
    exit 1
}

# CHECK
# Sites, overlaps, rows and every member inside its region.
if {[catch {check_placement -verbose} message]} {
    puts "PLACEMENT CHECK FAIL: $message"
    exit 1
}
puts "PLACEMENT CHECK PASS: [llength [$block getInsts]] cells, $members of them in $regions regions"
