# ============================================================================
# eqcheck_job.tcl
# Writes one level's eqcheck job and its inputs
# ============================================================================

set level    [lindex $argv 0]
set netlist  [lindex $argv 1]
set stages   [lindex $argv 2]
set run_dir  [lindex $argv 3]
set libs     [lrange $argv 4 end]
set tools_dir [file dirname [info script]]
if {$argc < 5} {
    error "usage: eqcheck_job.tcl LEVEL NETLIST STAGES RUN_DIR LIBERTY..."
}

# ----------------------------------------------------------------------------
# Netlist without scan outputs
# ----------------------------------------------------------------------------

# The RTL ties scan_out low and the flow stitches the chains into it, so
# the port is taken off the netlist and the reference alike.
set channel [open $netlist]
set text [read $channel]
close $channel

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
regexp {^(.*?module\s+\S+\s*\()(.*)(\)\s*;)$} $header -> head ports tail
set kept {}
foreach port [split $ports ","] {
    if {[string trim $port] ne "scan_out"} {
        lappend kept $port
    }
}
set body [string range $text [expr {$header_end + 1}] end]
regsub {\moutput\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $body {wire \1scan_out;} body

file mkdir $run_dir/in
set channel [open $run_dir/in/net.v w]
puts -nonewline $channel "$head[join $kept ,]$tail$body"
close $channel

# ----------------------------------------------------------------------------
# Stages and libraries
# ----------------------------------------------------------------------------

file delete -force $run_dir/in/st
file copy $stages $run_dir/in/st

file mkdir $run_dir/in/lib
set lib_names {}
foreach lib $libs {
    set name [file tail $lib]
    if {[string match *.gz $name]} {
        set name [file rootname $name]
        exec gzip -dc $lib > $run_dir/in/lib/$name
    } else {
        file copy -force $lib $run_dir/in/lib/$name
    }
    lappend lib_names "'in/lib/$name'"
}

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

set job [file join $tools_dir eqcheck $level.yaml]
file mkdir [file dirname $job]
set rule [string repeat = 76]
set channel [open $job w]
puts $channel "# $rule"
puts $channel "# $level.yaml"
puts $channel "# eqcheck job for $level, written by tools/eqcheck_job.tcl"
puts $channel "# $rule"
puts $channel ""
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$level'"
puts $channel "verilog_design2_top: '$level'"
puts $channel "liberty_files:"
foreach name $lib_names {
    puts $channel "  - $name"
}
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk'\]"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/st'\]"
puts $channel "report_json: 'report.json'"
puts $channel "budget_wall_s: 1800"
puts $channel "threads: 4"
close $channel

file copy -force $job $run_dir/job.yaml
