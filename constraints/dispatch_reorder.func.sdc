# ============================================================================
# dispatch_reorder.func.sdc
# Dispatch and reorder constraints, functional mode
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
    976  {period 1024  decoder 665   decoder_credit 665 retire 460 retire_credit 410
          forward 512 credit 600 return 400 half 512}
    1074 {period 930.9 decoder 605.1 decoder_credit 640 retire 500 retire_credit 490
          forward 585 credit 545 return 400 half 465.5}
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

# The directory and reorder macros have a typical view only, so they are
# derated by 10%.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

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

# These ports are wired to the chip's decoder ports through the top's port
# buffers. The inputs carry the chip's budget, and the top's sign-off and
# flat timing judge the whole path. The credit output's budget adds the
# top's buffer and wire at the new grade. The top's input buffer and wire
# before the DR's pins took at least 10.6 ps at FF in release 1.0, of which
# the inputs' minimum counts 8.
set decoder_inputs  [get_ports {dec*_valid dec*_event[*]}]
set decoder_credits [get_ports {dec*_credit}]
set_input_delay  {*}$outside -max [dict get $budget decoder] $decoder_inputs
set_input_delay  {*}$outside -min   8 $decoder_inputs
set_output_delay {*}$outside -max [dict get $budget decoder_credit] $decoder_credits
set_output_delay {*}$outside -min   0 $decoder_credits

# ----------------------------------------------------------------------------
# Retire streams
# ----------------------------------------------------------------------------

# Wired to the chip's retire ports through the top's port buffers. The
# released grade carries the chip's budgets, and the new grade adds the
# top's buffer and wire to them.
set retire_outputs [get_ports {ret*_valid ret*_record[*]}]
set retire_credits [get_ports {ret*_credit}]
set_output_delay {*}$outside -max [dict get $budget retire] $retire_outputs
set_output_delay {*}$outside -min   0 $retire_outputs
set_input_delay  {*}$outside -max [dict get $budget retire_credit] $retire_credits
set_input_delay  {*}$outside -min   0 $retire_credits

# ----------------------------------------------------------------------------
# Forward requests and lane credits
# ----------------------------------------------------------------------------

# Launch register to the top's forward register across the west channel.
set forward_outputs [get_ports {fwd*_valid fwd*_target[*] fwd*_req[*]}]
set_output_delay {*}$outside -max [dict get $budget forward] $forward_outputs
set_output_delay {*}$outside -min   0 $forward_outputs

# The top's credit register sits at its lane's port, up to 340 um of spine
# away, so the top keeps most of the cycle and the counter update the rest.
set credit_inputs [get_ports {fwd*_credit[*]}]
set_input_delay  {*}$outside -max [dict get $budget credit] $credit_inputs
set_input_delay  {*}$outside -min   0 $credit_inputs

# ----------------------------------------------------------------------------
# Returned results
# ----------------------------------------------------------------------------

# The top's return register is 90 to 170 um from the spine pins, but inside
# the DR the result runs about 150 um more to the reorder macros at the
# south end and meets their derated setup, so the DR keeps most of the
# cycle.
set return_inputs [get_ports {rtn*_valid rtn*_result[*]}]
set_input_delay  {*}$outside -max [dict get $budget return] $return_inputs
set_input_delay  {*}$outside -min   0 $return_inputs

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
