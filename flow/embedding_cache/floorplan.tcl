# BLOCK AND MACRO SIZES
set db [ord::get_db]
set partition_master [$db findMaster codebook_partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set ram_master [$db findMaster fakeram_256x128]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set site [find_site asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# DIE
# Partitions' M4 pins must land on the top's M4 tracks (pitch 0.048, offset 0.012). The north
# pair stands on a multiple of the pitch. The south pair is mirrored in y, so its base plus the
# block height must leave 0.024 over a multiple of the pitch.
set track 0.048
set south_y [snap_up $core_margin $track]
while {abs(fmod($south_y + $partition_height - 0.024 + 1e-6, $track)) > 2e-6} {
    set south_y [expr {$south_y + 0.001}]
}
set north_y [snap_down [expr {$south_y + $partition_height + $pair_channel}] $track]
set core_height [snap_up [expr {$north_y + $partition_height - $core_margin}] $row_height]
set die_height [expr {$core_height + 2 * $core_margin}]

# The column holds the RAMs and the top's own cells at the utilisation target, and is never
# narrower than the two strips, three RAMs and their two pin channels.
set rams [macros_by_wrapper fakeram_256x128]
set ram_area [expr {[dict size $rams] * $ram_width * $ram_height}]
set cell_area [netlist_cell_area]
set column_width [expr {max(($cell_area + $ram_area) / $target_utilisation / $core_height,
                            2 * $column_strip + 3 * $ram_width + 2 * $ram_channel)}]
set column_width [snap_up $column_width $site_width]
# A build whose outline is frozen gives the column's width in sites (frozen_column_sites), so that
# the die stays as it was whatever its own cell area.
if {[info exists frozen_column_sites]} {
    set column_width [expr {$frozen_column_sites * $site_width}]
}
set west_x [snap_up $west_strip $site_width]
set column_x [expr {$west_x + $partition_width}]
set east_x [expr {$column_x + $column_width}]
set die_width [expr {$east_x + $partition_width + $core_margin}]
puts [format "level: cells %.0f um2 with scan, RAMs %.0f um2, column %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $ram_area $column_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
set partitions {}
foreach inst [macro_insts] {
    if {[$inst getMaster] eq $partition_master} {
        dict set partitions [$inst getName] $inst
    }
}
if {[lsort [dict keys $partitions]] ne [lsort [dict keys $partition_plan]]} {
    error "partitions [dict keys $partitions] differ from the plan"
}
dict for {name inst} $partitions {
    lassign [dict get $partition_plan $name] pair side orient
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y [expr {$pair eq "north" ? $north_y : $south_y}]
    place_planned_macro $inst $x $y $orient
}

# COLUMN RAMS
# Upright RAMs, the south tier against the south band and the north tier against the north band,
# centred across the column so that both strips for the partitions' pins get the spare width.
set ram_x [expr {$column_x + ($column_width - 3 * $ram_width - 2 * $ram_channel) / 2}]
set south_ram_y [snap_up [expr {$core_margin + $column_band}] $track]
set north_ram_y [snap_down [expr {$core_margin + $core_height - $column_band - $ram_height}] $track]
set placed {}
dict for {wrapper inst} $rams {
    if {![dict exists $macro_plan $wrapper]} {
        error "RAM $wrapper has no place in the plan"
    }
    lassign [dict get $macro_plan $wrapper] tier slot orient
    set x [snap_up [expr {$ram_x + $slot * ($ram_width + $ram_channel)}] $track]
    set y [expr {$tier eq "north" ? $north_ram_y : $south_ram_y}]
    place_planned_macro $inst $x $y $orient
    dict set placed $tier $slot $inst
}

# PIN CHANNELS
# No cells between two RAMs of a tier, where the pins of the eastern one, or of a mirrored pair,
# come out.
dict for {tier slots} $placed {
    foreach slot [lsort -integer [dict keys $slots]] {
        if {![dict exists $slots [expr {$slot + 1}]]} {
            continue
        }
        set left [[dict get $slots $slot] getBBox]
        set right [[dict get $slots [expr {$slot + 1}]] getBBox]
        set y0 [expr {$core_margin + [snap_down [expr {[microns [$left yMin]] - $macro_halo - $core_margin}] $row_height]}]
        set y1 [expr {$core_margin + [snap_up [expr {[microns [$left yMax]] + $macro_halo - $core_margin}] $row_height]}]
        create_blockage -region [list [microns [$left xMax]] $y0 [microns [$right xMin]] $y1]
    }
}
drop_rows_under_blockages

# ROUTING SPACE
# The channels between the partitions of a pair and the west strip are routing space. Soft
# blockages keep global placement out of them; legalisation may still put the port and repair
# buffers there. Left open, global placement drew the pooled-output registers and their beat
# select toward the west pins into the west channel, where the select's routed nets grew to
# 55 fF and 0.72 ns of slew (run ec-08). Held in the column, the long wires are the registers'
# outputs, which repair buffers on the way to the pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set channel_y0 [ord::microns_to_dbu [expr {$south_y + $partition_height}]]
set channel_y1 [ord::microns_to_dbu $north_y]
set routing_space [list \
    west_strip    [$core xMin] [$core yMin] [ord::microns_to_dbu $west_x] [$core yMax] \
    west_channel  [ord::microns_to_dbu $west_x] $channel_y0 [ord::microns_to_dbu $column_x] $channel_y1 \
    east_channel  [ord::microns_to_dbu $east_x] $channel_y0 [$core xMax] $channel_y1]
foreach {name x0 y0 x1 y1} $routing_space {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    puts [format "floorplan: soft blockage over the %s, %.2f x %.2f um" $name \
        [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
}
