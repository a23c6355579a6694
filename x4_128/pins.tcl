# RELEASE 1.3 PINS
# The grade drops into the four-lane part's place on the chip, so every signal pin is put back on
# its layer and rectangle from the outline of release 1.3 rather than placed again. Pins placed
# this way stay where they are when the flow places the rest, and there is no rest.
set reference [file join [file dirname [file normalize [info script]]] outline_1.3.txt]
set block [ord::get_db_block]
set placed 0
set handle [open $reference]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] ne "pin" || [lindex $line 2] eq "INOUT"} {
        continue
    }
    lassign $line - name direction x y orient layer x1 y1 x2 y2
    if {$orient ne "N"} {
        utl::error FLW 981 "Pins: $name stands in orientation $orient in $reference"
    }
    set name [string map {\\ ""} $name]
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 982 "Pins: the design has no port $name of $reference"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$x + ($x1 + $x2) / 2.0}] [expr {$y + ($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
}
close $handle
set signals [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
}]]
if {$placed != $signals} {
    utl::error FLW 983 "Pins: $placed of $signals signal pins are in $reference"
}
puts "Pins: $placed signal pins placed as in release 1.3"
