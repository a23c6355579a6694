# SPARE CLUSTERS AND REVISION PAIRS
source [file join [file dirname [file normalize [info script]]] .. flow spares.tcl]

# FREE TRACKS AT THE REVISION PAIRS
# A revision moves a bit's net to the other output pin of its pair with a short Metal2 wire
# across the pair and a Via1 on that pin. A Metal2 routing obstruction therefore keeps every
# other net off the tracks between the two pins and off the track over the open pin, between the
# rails of the pair's row. It stands one Metal2 spacing away from the pin that carries the net and
# from the rails, so that the router still reaches that pin over its own track and sees no
# spacing fault to the via stacks that the grid puts on the rails under a TopMetal1 strap. A
# revision removes the obstruction of the pair that it changes.
set block [ord::get_db_block]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set tracks [[$block findTrackGrid $metal2] getGridX]
set half_width [expr {[$metal2 getWidth] / 2}]
set spacing [$metal2 getSpacing]

set rail 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getWireShapeType] eq "FOLLOWPIN"} {
                set rail [expr {max($rail, min([$box getDX], [$box getDY]))}]
            }
        }
    }
}
if {$rail == 0} {
    utl::error FLW 961 "Revision tracks: no Metal1 rails found"
}

set reserved 0
foreach high [$block getInsts] {
    if {![string match *u_revision_bit/u_high [$high getName]]} {
        continue
    }
    set pair [string range [$high getName] 0 end-7]
    set used {}
    set open {}
    foreach inst [list $high [$block findInst $pair/u_low]] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend used [$iterm getBBox]
            } else {
                lappend open [$iterm getBBox]
            }
        }
    }
    if {[llength $used] != 1 || [llength $open] != 1} {
        utl::error FLW 962 "Revision tracks: $pair has [llength $used] output pins with loads, expected 1 of 2"
    }
    set used [lindex $used 0]
    set open [lindex $open 0]

    set over [lmap x $tracks {
        if {$x < [$open xMin] || $x > [$open xMax]} continue
        set x
    }]
    if {![llength $over]} {
        utl::error FLW 963 "Revision tracks: no Metal2 track over the open pin of $pair"
    }
    if {[$used xMax] < [$open xMin]} {
        set x1 [expr {[$used xMax] + $spacing}]
        set x2 [expr {[lindex $over end] + $half_width}]
    } else {
        set x1 [expr {[lindex $over 0] - $half_width}]
        set x2 [expr {[$used xMin] - $spacing}]
    }
    set row [$high getBBox]
    odb::dbObstruction_create $block $metal2 $x1 [expr {[$row yMin] + $rail / 2 + $spacing}] \
        $x2 [expr {[$row yMax] - $rail / 2 - $spacing}]
    incr reserved
}
if {$reserved != 4} {
    utl::error FLW 964 "Revision tracks: expected 4 pairs, found $reserved"
}
puts "Revision tracks: Metal2 kept free between the output pins of $reserved pairs and over their open pins"
