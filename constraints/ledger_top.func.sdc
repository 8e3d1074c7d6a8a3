# ============================================================================
# ledger_top.func.sdc
# Chip top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

# The block comes in two speed grades on one layout plan: 976.5625 MHz, the
# default, and 1,074.21875 MHz. LEDGER_GRADE names the grade (976 or 1074),
# as a Tcl variable from sign-off's configuration or else from the
# environment of the flow, and the grade gives the period and the port
# budgets below (specification, sections 10 and 16). An unknown grade stops
# the file.
if {[info exists ::LEDGER_GRADE] && $::LEDGER_GRADE ne ""} {
    set grade $::LEDGER_GRADE
} elseif {[info exists ::env(LEDGER_GRADE)] && $::env(LEDGER_GRADE) ne ""} {
    set grade $::env(LEDGER_GRADE)
} else {
    set grade 976
}
set budget [dict get {
    976  {period 1024  decoder 665   half 512}
    1074 {period 930.9 decoder 605.1 half 465.5}
} $grade]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period [dict get $budget period] [get_ports clk]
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
set_input_delay  {*}$outside -max [dict get $budget decoder] $decoder_inputs
set_input_delay  {*}$outside -min   0 $decoder_inputs
set_output_delay {*}$outside -max [dict get $budget decoder] $decoder_credits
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

set_input_delay  {*}$outside -max [dict get $budget half] [get_ports rst_n]
set_input_delay  {*}$outside -min   0 [get_ports rst_n]

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max [dict get $budget half] $scan_inputs
set_input_delay  {*}$outside -min   0 $scan_inputs
set_output_delay {*}$outside -max [dict get $budget half] $scan_outputs
set_output_delay {*}$outside -min   0 $scan_outputs
