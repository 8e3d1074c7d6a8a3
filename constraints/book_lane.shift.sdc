# ============================================================================
# book_lane.shift.sdc
# Book lane constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# The flow sets clock_tree_built to 1 and reads this file again after the
# tree is built, so that the port budgets below count from the mean arrival.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The book macros have a typical view only, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Shift mode holds scan_en high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port gets 2 ns of the 10 ns shift period, which leaves any split of
# a functional path between the levels far more than it needs.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$outside -max 2000 $inputs
set_input_delay  {*}$outside -min    0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min    0 $outputs

# The grants come from the top's return station registers in this mode too,
# on the same tree, so they keep the functional minimum of 20 ps.
set_input_delay  {*}$outside -min   20 [get_ports {rsp*_grant}]
