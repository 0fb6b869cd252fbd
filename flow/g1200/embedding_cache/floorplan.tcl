# The top's own floorplan script serves the grade unchanged.
source [file join $flow_dir embedding_cache floorplan.tcl]
