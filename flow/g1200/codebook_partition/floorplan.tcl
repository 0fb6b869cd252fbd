# The partition's own floorplan script serves the grade unchanged.
source [file join $flow_dir codebook_partition floorplan.tcl]
