# ============================================================================
# book_lane.func.sdc
# Book lane constraints, functional mode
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
    976  {period 1024  request 600 credit 512   result 844 grant 754 half 512}
    1074 {period 930.9 request 635 credit 465.5 result 767 grant 600 half 465.5}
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

# The book macros have a typical view only, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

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
# Lane requests from the forward crossbar
# ----------------------------------------------------------------------------

# The forward register sits at the DR side of the spine band, up to 340 um
# of band away, and the lane only needs port to input register.
set request_inputs  [get_ports {req*_valid req*_data[*]}]
set request_credits [get_ports {req*_credit}]
set_input_delay  {*}$outside -max [dict get $budget request] $request_inputs
set_input_delay  {*}$outside -min   0 $request_inputs

# Credit flop to the top's credit register at the lane's port, half each.
set_output_delay {*}$outside -max [dict get $budget credit] $request_credits
set_output_delay {*}$outside -min   0 $request_credits

# ----------------------------------------------------------------------------
# Lane results to the return crossbar
# ----------------------------------------------------------------------------

# The grant loop runs from the head register through the central arbiter
# and back to the head register in one cycle, split between the lane's
# output and grant paths and the top (specification, sections 10.2 and
# 16.3). Each grant is launched by a register of the top's return station,
# and reached the lanes' pins at least 64 ps after the top's mean arrival
# at FF, of which the grant's minimum counts 20.
set result_outputs [get_ports {rsp*_valid rsp*_data[*]}]
set grant_inputs   [get_ports {rsp*_grant}]
set_output_delay {*}$outside -max [dict get $budget result] $result_outputs
set_output_delay {*}$outside -min   0 $result_outputs
set_input_delay  {*}$outside -max [dict get $budget grant] $grant_inputs
set_input_delay  {*}$outside -min  20 $grant_inputs

# ----------------------------------------------------------------------------
# Reset and scan ports
# ----------------------------------------------------------------------------

# Reset register in the top to rst_n_q, half each.
set_input_delay  {*}$outside -max [dict get $budget half] [get_ports rst_n]
set_input_delay  {*}$outside -min   0 [get_ports rst_n]

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max [dict get $budget half] $scan_inputs
set_input_delay  {*}$outside -min   0 $scan_inputs
set_output_delay {*}$outside -max [dict get $budget half] $scan_outputs
set_output_delay {*}$outside -min   0 $scan_outputs
