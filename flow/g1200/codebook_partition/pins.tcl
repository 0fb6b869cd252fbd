# The partition's own pins script serves the grade unchanged.
source [file join $flow_dir codebook_partition pins.tcl]
