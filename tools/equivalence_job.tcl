# Inputs and job file of eqcheck for one netlist of msr
# Usage: tclsh tools/equivalence_job.tcl NETLIST HINTS_DIR WORK_DIR LIBERTY..
#
# eqcheck refuses inputs in its working folder and paths through links, so WORK_DIR must be
# a real folder. Its inputs go into WORK_DIR/in, where the reference is already written.

lassign $argv netlist hints work_dir
set liberty_files [lrange $argv 3 end]
set work_dir [file normalize $work_dir]
set input_dir $work_dir/in
set removed_ports {scan_out}

# Netlist copy without the scan outputs
# The reference has no scan chains, so the ports that only the chains drive are taken off
# both sides. Their nets stay as plain wires.
set channel [open $netlist r]
set text [read $channel]
close $channel
set header_end [string first ";" $text [string first "module msr" $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $removed_ports {
    if {![regsub [format {\s*,\s*%s\y} $port] $header "" header] &&
        ![regsub [format {\y%s\s*,\s*} $port] $header "" header]} {
        error "$netlist: port $port is not in the header of msr"
    }
    if {![regsub [format {\youtput(\s*\[[^]]*\])?\s*%s\s*;} $port] $body "wire\\1 $port;" body]} {
        error "$netlist: no output declaration of $port"
    }
}
set channel [open $input_dir/net.v w]
puts -nonewline $channel $header$body
close $channel

# Hints from synthesis
file delete -force $input_dir/stages
file copy $hints $input_dir/stages

# An x that the reference holds, as a unique case leaves it, lets any value pass.
set golden_x free
set channel [open $input_dir/ref.findings r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(x|undriven|full_case|parallel_case)\s} $line]} {
        set golden_x dont_care
    }
}
close $channel

# Job
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'msr'"
puts $job "verilog_design2_top: 'msr'"
puts $job "liberty_files: \[[join [lmap file $liberty_files { string cat ' $file ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'hclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
