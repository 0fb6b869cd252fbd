# The top's own grid script serves the grade unchanged.
source [file join $flow_dir embedding_cache grid.tcl]
