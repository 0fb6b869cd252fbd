# The partition's own grid script serves the grade unchanged.
source [file join $flow_dir codebook_partition grid.tcl]
