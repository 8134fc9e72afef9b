# Path groups of make paths and the correlation sessions, on a timed design.
# Macros are the memories, found by their masters, and registers every other
# sequential cell.
set macro_clock_pins {}
set macro_inputs {}
foreach inst [get_cells -hierarchical *] {
  if {![string match fake* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[string match clk* $pin_name] || $pin_name in {rclk wclk}} {
      lappend macro_clock_pins $pin
    } else {
      lappend macro_inputs $pin
    }
  }
}
set macro_names [lsort -unique [lmap pin [concat $macro_clock_pins $macro_inputs] {get_full_name [get_cells -of_objects $pin]}]]
proc off_macros {pins} {
  global macro_names
  set kept {}
  foreach pin $pins {
    if {[lsearch -exact -sorted $macro_names [get_full_name [get_cells -of_objects $pin]]] < 0} {
      lappend kept $pin
    }
  }
  return $kept
}
set register_clock_pins [off_macros [all_registers -clock_pins]]
set register_data_pins [off_macros [all_registers -data_pins]]
set clock_ports {clk ring_clk tck}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# CLOCK GATE ENABLES
set gate_enable_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $inst ref_name]]} {
    lappend gate_enable_pins {*}[get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
  }
}
if {![llength $gate_enable_pins]} {
  fail "no clock gate enable found"
}
set gate_enable_names [lsort [lmap pin $gate_enable_pins {get_full_name $pin}]]
set kept {}
foreach pin $register_data_pins {
  if {[lsearch -exact -sorted $gate_enable_names [get_full_name $pin]] < 0} {
    lappend kept $pin
  }
}
set register_data_pins $kept

set groups [list \
  to_clock_gate_enable [list -to $gate_enable_pins] \
  input_to_register [list -from $data_inputs -to $register_data_pins] \
  register_to_register [list -from $register_clock_pins -to $register_data_pins] \
  register_to_output [list -from $register_clock_pins -to [all_outputs]] \
  macro_to_register [list -from $macro_clock_pins -to $register_data_pins] \
  register_to_macro [list -from $register_clock_pins -to $macro_inputs]]
