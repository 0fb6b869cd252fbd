source [file join [file dirname [info script]] lib.tcl]
read_libraries
read_def $::env(FLOW_DEF)

# Cells, macros and pins; rails, supply straps and the upper mesh would hide them.
save_image -resolution $::env(FLOW_RESOLUTION) \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)
