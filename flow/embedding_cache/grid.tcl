# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the column, the strip and the channels. The M8/M9 mesh spans the
# die. M7 straps of 0.544 um, the widest M7 the width table allows, stand every 10 um under the
# mesh and carry it down to the M6 straps of the column and to the partitions' M6 pins: a via
# stack from M9 straight to M6 would leave M7 landings as wide as the M9 strap, over the 640 nm
# maximum M7 width. They take about a tenth of the M7 tracks.
# Cut pitches: 0.078 um between M6 and M7 keeps V6 cuts (32 nm) 46 nm apart, over the 45 nm the
# rule deck asks for where the technology LEF allows 34; 0.114 um between M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch 10.0 -offset 2.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# COLUMN RAMS
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x128 -halo $macro_halo
add_pdn_connect -grid rams -layers {M4 M5}

# PARTITIONS
# The partitions' supply pins are their M6 straps. Sign-off draws a partition's current into each
# of its M6 pins at the partition's centre line, so the drop from there to the nearest M7 strap of
# the net counts: at the 10 um pitch of the core grid's M7 that was up to 7 um of M6 and 2.7% of
# drop (run ec-10). Over the partitions M7, which the top's signals hardly use there, carries a
# dense pair of straps every 2.5 um, and one pair stands on the centre line, a strap of each net
# 0.048 um from it (partition_m7_offset, from the partition's west edge).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells codebook_partition -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch 2.5 -offset $partition_m7_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
