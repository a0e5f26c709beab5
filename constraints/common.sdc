# ============================================================================
# common.sdc: clock margins, derates, design rules and board
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too
set_max_fanout 8 [current_design]

# About an eighth of the core period, well inside the cells' 2.5 ns tables.
# The SRAM pins keep their own 0.6 ns limit from Liberty.
set_max_transition 1.0 [current_design]

# Clock paths are held tighter, from each clock pad's core-side output to
# every clock pin and to the res_clk pad's core-side input, because a slow
# clock edge adds to every register's clock-to-output and to the spread of
# the tree between corners. 0.5 ns is about 6% of the core period.
set_max_transition -clock_path 0.5 [all_clocks]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
