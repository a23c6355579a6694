# LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(REPRODUCTION_DEF)
set block [ord::get_db_block]

# ONE FENCE
# Every region goes, and one fence of one row is drawn around a single cell in row N of the rows
# sorted by height. The rows stop at the upper macro row and start again above it.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
set first [lindex $rows 0 1]
set height [[[lindex $rows 0 0] getBBox] dy]
puts "rows: [llength $rows], from y [expr {$first / 1000.0}] to [expr {[lindex $rows end 1] / 1000.0}] um, [expr {([lindex $rows end 1] - $first) / $height + 1}] row heights"

proc fence_at {index} {
    set block [ord::get_db_block]
    set row [lindex $::rows $index 0]
    set box [$row getBBox]
    set member ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        if {$y == [$box yMin] && [$master getHeight] == [$box dy]} {
            set member $inst
            break
        }
    }
    set region [odb::dbRegion_create $block probe_$index]
    odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region probe_$index]
    $group addInst $member
    if {![catch {check_placement -verbose} message]} {
        set outcome "passes"
    } elseif {[regexp {^DPL-[0-9]+$} $message]} {
        set outcome "fails ($message)"
    } else {
        set outcome "stops without a verdict: $message"
    }
    puts [format "fence around %s in row %d at y %.2f um, %.0f row heights above the first: check_placement %s" \
        [$member getName] $index [expr {[$box yMin] / 1000.0}] [expr {([$box yMin] - $::first) / double([$box dy])}] $outcome]
    $group removeInst $member
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# BELOW AND ABOVE
# Row heights above the first row, not the count of rows, index the check's row table.
set probe_heights [lmap index $::env(REPRODUCTION_ROWS) {lindex $::rows $index 1}]
foreach index $::env(REPRODUCTION_ROWS) {
    fence_at $index
}

# ROWS ACROSS THE GAP
# The same fences once rows fill the gap under the upper macro row, so that the count of rows
# equals the row heights from the first to the last: each case then gets a verdict. These rows
# exist only in this session.
set row0 [lindex $::rows 0 0]
set added 0
for {set index 1} {$index < [llength $::rows]} {incr index} {
    set below [lindex $::rows [expr {$index - 1}] 1]
    for {set y [expr {$below + $height}]} {$y < [lindex $::rows $index 1]} {incr y $height} {
        set orient [expr {(($y - $first) / $height) % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block gap_row_$added [$row0 getSite] [[$row0 getBBox] xMin] $y $orient HORIZONTAL \
            [$row0 getSiteCount] [$row0 getSpacing]
        incr added
    }
}
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
puts "rows: [llength $rows] after $added rows across the gap"
foreach y $probe_heights {
    fence_at [lsearch -integer -index 1 $::rows $y]
}
