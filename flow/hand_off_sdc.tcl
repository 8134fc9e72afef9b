source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_IN)

# PARASITICS
# The port budgets refer to the mean clock arrival at the registers, so the
# extracted wires of both corners are read before the constraints.
foreach corner $corners {
  read_spef -corner $corner [file join $::env(VIEW_DIR) ${design_top}_$corner.spef]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set sdc [file join $::env(VIEW_DIR) ${design_top}_$::env(VIEW_MODE).sdc]
write_sdc -digits 4 $sdc

# The writer names the slow library in set_driving_cell. That option is taken
# out, so that each corner at the top finds its own BUFx4.
set stream [open $sdc]
set text [read $stream]
close $stream
set stream [open $sdc w]
foreach line [split [string trimright $text \n] \n] {
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line "" line
  }
  puts $stream $line
}
close $stream
