# REVISION CELLS
# The tie cells of the revision field and their nets are kept from the removal of dead logic
# and from the tie repair, which would put a new tie cell beside each load in place of the pair.
set block [ord::get_db_block]
set revision_cells {}
foreach inst [$block getInsts] {
    if {[string match *u_revision_bit/u_high [$inst getName]] || [string match *u_revision_bit/u_low [$inst getName]]} {
        lappend revision_cells $inst
    }
}
if {[llength $revision_cells] != 8} {
    utl::error FLW 950 "Revision: expected 4 pairs of tie cells, found [llength $revision_cells] cells"
}
foreach inst $revision_cells {
    set_dont_touch $inst
    set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
    if {$net ne "NULL"} {
        set_dont_touch $net
    }
}
puts "Revision: [llength $revision_cells] tie cells kept"
