# CLOCK TREE OF THE 1.2 GHZ GRADE
# The top's tree (flow/embedding_cache/clock.tcl) with the grade's procedures, and then:
source [file join $flow_dir g1200 clock_lib.tcl]

# SPARE GROUPS
# In ahead of the tree, with their clocks tied (flow/g1200/spares.tcl).
source [file join $flow_dir g1200 spares.tcl]

source [file join $flow_dir embedding_cache clock.tcl]

# POOLED OUTPUT REGISTER
# The pooled output's data register sits behind its clock gate, whose branch came 57 ps after
# the ungated flops in trial g1200-01 (354 against 297 ps at SS), and its outputs run about
# 190 um to the west pins against a 410 ps budget: pool_data[12] missed by 41 ps there. Its
# gate hangs one buffer level higher, so that the register launches earlier. It captures earlier
# too, and pool_ready reaches its inputs through one multiplexer (the grade's RTL patch), which
# g1200-05 read at +3.9 ps after the tree.
raise_clock_gate u_pool_gather.u_data_gate.u_icg 1

# Raised alone, the register came 44.5 ps before the mean arrival of the port registers in
# sign-off (269.2 against 313.7 ps at SS, g1200-09), over the 41.65 ps (5% of the period) within
# which sign-off keeps port registers, with 50 ps of slack at its outputs and 16 ps at its inputs
# from pool_ready. A buffer in front of the gate gives back about 20 ps.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins u_pool_gather.u_data_gate.u_icg/CLK] \
    -buffer_name pool_data_clock_delay -net_name pool_data_clock_delay
