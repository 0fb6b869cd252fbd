# DRIVERS AND LOADS
# A hardened block's timing views are written with SDC_TIMING_VIEW=1, because write_timing_model
# would otherwise add the clock port's driving cell to every arc of the view.
set timing_view [expr {[info exists ::env(SDC_TIMING_VIEW)] && $::env(SDC_TIMING_VIEW)}]
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
