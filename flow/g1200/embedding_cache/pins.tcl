# PINS OF RELEASE 1.4
# The grade is a drop-in for the 1.1 GHz part, so every signal pin takes release 1.4's layer and
# box (frozen_pins.tcl, written by flow/scripts/pin_list.py from its top DEF). The pin placer
# would move them after the grade's own placement (g1200-08: 550 pins moved).
source [file join $flow_dir g1200 embedding_cache frozen_pins.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach pin $frozen_pins {
    lassign $pin name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
        error "pins: no port $name or no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $bpin setPlacementStatus FIRM
}
set missing 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        puts "pins: $bterm [$bterm getName] has no pin"
        incr missing
    }
}
if {$missing || [llength $frozen_pins] != 596} {
    error "pins: $missing ports without a pin, [llength $frozen_pins] frozen pins"
}
puts "pins: [llength $frozen_pins] signal pins placed as in release 1.4"
