set top $::env(DESIGN_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells come first, since the first library sets the units (ps, fF).
read_liberty {*}$::env(CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
set_dont_use $::env(DONT_USE_CELLS)

read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# DESIGN
set parameters {}
if {$::env(WINDOW_DEPTH) ne ""} {
  lappend parameters -parameter WINDOW_DEPTH=$::env(WINDOW_DEPTH)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
set_reset_inputs {rst_n ring_rst_n trst_n}

# Registers keep their names and are never merged, dropped as constant or stored
# inverted, so that the sign-off register matching and eqcheck can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# The RTL instantiates its clock gates by hand, and an always-open one would otherwise
# be swept away.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
synthesize -stages $::env(SYNTH_STAGES)

# NETLIST
write_netlist $::env(SYNTH_NETLIST)
write_register_record $reports/registers.tsv

# The SDC copy has the shared files of the mode inlined, since it no longer lies beside them.
proc inline_sdc {path} {
  set directory [file dirname $path]
  set handle [open $path]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^source \[file join \$constraints_dir (\S+)\]$} $line -> name]} {
      lappend lines "# from [file tail $directory]/$name" [inline_sdc [file join $directory $name]]
    } elseif {[regexp {^set constraints_dir } $line]} {
      continue
    } else {
      lappend lines $line
    }
  }
  close $handle
  return [join $lines \n]
}
set handle [open $::env(SYNTH_SDC) w]
puts $handle [inline_sdc $::env(SDC_FILE)]
close $handle

# REPORTS
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 1000 -format end > $reports/endpoints.txt
report_checks -path_count 10 > $reports/paths.txt
report_check_types > $reports/limits.txt

# Threshold mix, counted over standard cells only.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set flops 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
}
set total [expr [join [dict values $counts] +]]
set handle [open $reports/figures.txt w]
puts $handle "standard_cells $total"
puts $handle "flip_flops $flops"
dict for {flavour count} $counts {
  puts $handle [format "%s_cells %d %.2f%%" [string tolower $flavour] $count [expr {100.0 * $count / max($total, 1)}]]
}
close $handle
