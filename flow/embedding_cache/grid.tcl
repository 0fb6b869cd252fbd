# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the column, the strip and the channels. M7 carries no strap, so
# it stays free for signals over the partitions. The M8/M9 mesh spans the die, and M9 drops
# through stacked vias to the M6 straps of the column and to the partitions' M6 pins. Cut
# pitches of 0.114 keep the V6 to V8 arrays within the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# COLUMN RAMS
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x128 -halo $macro_halo
add_pdn_connect -grid rams -layers {M4 M5}

# PARTITIONS
# The partitions' supply pins are their M6 straps. M9 crosses them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells codebook_partition -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.114 0.114}

pdngen
