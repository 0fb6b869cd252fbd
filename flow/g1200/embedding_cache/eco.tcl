# The top's own eco script serves the grade unchanged.
source [file join $flow_dir embedding_cache eco.tcl]
