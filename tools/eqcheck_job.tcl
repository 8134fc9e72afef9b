lassign $argv netlist stages folder top threads libraries

set inputs [file join $folder in]
file mkdir $inputs

# NETLIST COPY
# scan_out leaves the port list and becomes a plain wire, so that the chains still load
# what they drive but nothing is compared there.
set handle [open $netlist]
set text [read $handle]
close $handle

regsub {(module\s+\S+\s*\([^;]*?),\s*scan_out(\s*[,)])} $text {\1\2} text
regsub {(module\s+\S+\s*\(\s*)scan_out\s*,} $text {\1} text
set count [regsub {\moutput(\s*\[15:0\]\s*)scan_out\s*;} $text {wire\1scan_out;} text]
if {$count != 1} {
  puts stderr "scan_out is not declared as a 16-bit output in $netlist"
  exit 1
}

set handle [open [file join $inputs net.v] w]
puts -nonewline $handle $text
close $handle

# HINTS
file delete -force [file join $inputs stages]
file copy $stages [file join $inputs stages]

# JOB
set job [open [file join $folder job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['[join $libraries {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'ring_clk', 'tck'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
