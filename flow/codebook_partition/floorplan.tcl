# BANK SIZE
set bank_master [[ord::get_db] findMaster fakeram7_128x64]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set pair_pitch [expr {2 * $bank_width + $bank_channel + $bank_gap}]

# CORE
# Four pairs and the inner strip set the width, and the utilisation target the height.
set site [find_site asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set banks [macros_by_wrapper fakeram7_128x64]
set macro_area [expr {[dict size $banks] * $bank_width * $bank_height}]
set cell_area [netlist_cell_area]
set core_width [snap_up [expr {4 * $pair_pitch - $bank_gap + $inner_strip}] $site_width]
set core_height [snap_up [expr {($cell_area + $macro_area) / $target_utilisation / $core_width}] $row_height]
# A build whose outline is frozen gives the core's height in rows (frozen_core_rows).
if {[info exists frozen_core_rows]} {
    set core_height [expr {$frozen_core_rows * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "level: cells %.0f um2 with scan, banks %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# BANKS
# Rows start on the M4 track pitch. The macro placer then moves each bank by at most half a
# pitch, so that its M4 pins lie on tracks in its orientation.
set track 0.048
set north_y [snap_down [expr {$core_margin + $core_height - $bank_height}] $track]
set south_y [snap_up $core_margin $track]
if {[dict size $banks] != [dict size $macro_plan]} {
    error "the netlist has [dict size $banks] banks, the plan [dict size $macro_plan]"
}
set placed {}
dict for {wrapper inst} $banks {
    if {![dict exists $macro_plan $wrapper]} {
        error "bank $wrapper has no place in the plan"
    }
    lassign [dict get $macro_plan $wrapper] row slot orient
    set x [expr {$core_margin + ($slot / 2) * $pair_pitch + ($slot % 2) * ($bank_width + $bank_channel)}]
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    place_planned_macro $inst [snap_up $x $track] $y $orient
    dict set placed $row $slot $inst
}

# PIN CHANNELS
# No cells in the channel that a pair shares, which its 276 pins fill with vias and wires.
dict for {row slots} $placed {
    for {set slot 0} {$slot < 8} {incr slot 2} {
        set left [[dict get $slots $slot] getBBox]
        set right [[dict get $slots [expr {$slot + 1}]] getBBox]
        if {$row eq "north"} {
            set y0 [expr {$core_margin + [snap_down [expr {[microns [$left yMin]] - $macro_halo - $core_margin}] $row_height]}]
            set y1 [expr {$core_margin + $core_height}]
        } else {
            set y0 $core_margin
            set y1 [expr {$core_margin + [snap_up [expr {[microns [$left yMax]] + $macro_halo - $core_margin}] $row_height]}]
        }
        create_blockage -region [list [microns [$left xMax]] $y0 [microns [$right xMin]] $y1]
    }
}
drop_rows_under_blockages
