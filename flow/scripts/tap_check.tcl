# TAP REACH
# Every place in a row must lie within tap_distance of a tap. The tap placer leaves short rows
# beside macros bare, so each bare row gets a tap at its west end before the reach is measured.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}

set added 0
set worst 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set taps {}
    foreach x [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}] {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
            lappend taps $x
        }
    }
    if {![llength $taps]} {
        set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
        $tap setOrient [$row getOrient]
        $tap setLocation [$box xMin] $y
        $tap setPlacementStatus LOCKED
        lappend taps [expr {[$box xMin] + [$tap_master getWidth] / 2}]
    }
    set taps [lsort -integer $taps]
    set reach [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
    foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
        set reach [expr {max($reach, ($right - $left) / 2)}]
    }
    set worst [expr {max($worst, $reach)}]
}
puts [format "taps: %d added to bare rows, farthest place in a row %.1f um from a tap" $added [microns $worst]]
if {[microns $worst] > $tap_distance} {
    error "a row has places over $tap_distance um from a tap"
}
