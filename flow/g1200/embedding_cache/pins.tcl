# The top's own pins script serves the grade unchanged.
source [file join $flow_dir embedding_cache pins.tcl]
