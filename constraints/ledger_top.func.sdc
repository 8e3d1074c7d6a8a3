# ============================================================================
# ledger_top.func.sdc
# Chip top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1024 [get_ports clk]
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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Decoder streams
# ----------------------------------------------------------------------------

# The cut-through decoder launches late and captures credits late.
set decoder_inputs  [get_ports {dec*_valid dec*_event[*]}]
set decoder_credits [get_ports {dec*_credit}]
set_input_delay  {*}$outside -max 665 $decoder_inputs
set_input_delay  {*}$outside -min   0 $decoder_inputs
set_output_delay {*}$outside -max 665 $decoder_credits
set_output_delay {*}$outside -min   0 $decoder_credits

# ----------------------------------------------------------------------------
# Retire streams
# ----------------------------------------------------------------------------

set retire_outputs [get_ports {ret*_valid ret*_record[*]}]
set retire_credits [get_ports {ret*_credit}]
set_output_delay {*}$outside -max 460 $retire_outputs
set_output_delay {*}$outside -min   0 $retire_outputs
set_input_delay  {*}$outside -max 410 $retire_credits
set_input_delay  {*}$outside -min   0 $retire_credits

# ----------------------------------------------------------------------------
# Reset and scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 512 [get_ports rst_n]
set_input_delay  {*}$outside -min   0 [get_ports rst_n]

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 512 $scan_inputs
set_input_delay  {*}$outside -min   0 $scan_inputs
set_output_delay {*}$outside -max 512 $scan_outputs
set_output_delay {*}$outside -min   0 $scan_outputs
