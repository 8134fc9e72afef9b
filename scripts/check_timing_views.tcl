# INPUT
source [file join [file dirname [file dirname [file normalize [info script]]]] flow part.tcl]
set corner $::env(VIEW_CORNER)
set netlist $::env(VIEW_NETLIST)
set model $::env(VIEW_LIB)
set parasitics $::env(VIEW_SPEF)

foreach file [concat $::env(VIEW_CELL_LIBS) [list $netlist $model $parasitics]] {
  if {![file exists $file]} {
    puts "TIMING VIEWS FAIL $corner input: $file does not exist"
    exit 1
  }
}

set failures 0
proc fail {message} {
  global failures corner
  incr failures
  puts "TIMING VIEWS FAIL $corner $message"
}

# NETLIST
foreach library $::env(VIEW_CELL_LIBS) {
  read_liberty $library
}
read_verilog $netlist
link_design $design_top

proc load_count {net} {
  llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

# PARASITICS
# A driver whose net has no load has no wire either, so it cannot be annotated.
# Such nets are counted and shown, and any other unannotated driver fails.
read_spef $parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "parasitics: report_parasitic_annotation gave no counts"
  set unannotated 0
  set partial 0
}
set dangling {}
set reading 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set reading 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set reading 0
    continue
  }
  set name [string trim $line]
  if {!$reading || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "parasitics: unannotated driver $name is not in the netlist"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL" || [load_count $net] == 0} {
    lappend dangling $name
  } else {
    fail "parasitics: driver $name has loads and no parasitics"
  }
}
if {$partial > 0} {
  fail "parasitics: $partial drivers are partly annotated"
}
puts [format "TIMING VIEWS %s parasitics: %d nets, %d drivers without loads and without wires (%s)" \
  $corner [llength [get_nets *]] [llength $dangling] [join [lrange $dangling 0 4] " "]]

# TIMING MODEL
read_liberty $model
set cell [get_lib_cells -quiet */$design_top]
if {[llength $cell] != 1} {
  puts "TIMING VIEWS FAIL $corner the model holds no single cell $design_top"
  exit 1
}
set arc_pins {}
set arc_count 0
foreach arc_set [$cell timing_arc_sets] {
  foreach end [list [$arc_set from] [$arc_set to]] {
    if {$end ne "NULL"} {
      dict set arc_pins [$end name] 1
    }
  }
  incr arc_count
}
set model_ports {}
foreach port [get_lib_pins -of_objects $cell] {
  if {![$port is_bus]} {
    dict set model_ports [$port name] [get_property $port direction]
  }
}

# A port may go without arcs only where the netlist leaves it unconnected.
set unloaded {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $model_ports $name]} {
    fail "port $name of the netlist is missing from the model"
    continue
  }
  if {[dict get $model_ports $name] ne [get_property $port direction]} {
    fail "port $name is [dict get $model_ports $name] in the model and [get_property $port direction] in the netlist"
  }
  if {[dict exists $arc_pins $name]} {
    continue
  }
  set net [get_nets -quiet $name]
  if {[get_property $port direction] eq "input" && ($net eq "" || $net eq "NULL" || [load_count $net] == 0)} {
    lappend unloaded $name
  } else {
    fail "port $name has no arc"
  }
}
foreach name [dict keys $model_ports] {
  if {[get_ports -quiet $name] eq ""} {
    fail "pin $name of the model is no port of the netlist"
  }
}
puts [format "TIMING VIEWS %s model: %d ports, %d arc sets, %d unloaded inputs without arcs (%s)" \
  $corner [dict size $model_ports] $arc_count [llength $unloaded] [join $unloaded " "]]

if {$failures} {
  puts "TIMING VIEWS FAIL $corner $failures faults"
  exit 1
}
puts "TIMING VIEWS PASS $corner"
