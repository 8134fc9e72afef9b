foreach name {PICTURE_DEF PICTURE_PNG PATCH_SPARES PATCH_NETS} {
  if {![info exists ::env($name)]} {
    error "patch picture: $name is not set"
  }
}

source [file join [file dirname [info script]] picture_layout.tcl]

# PATCH
proc read_names {path} {
  set names {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend names [lindex [split $line \t] 0]
    }
  }
  close $stream
  return $names
}
set spares [read_names $::env(PATCH_SPARES)]
set nets [read_names $::env(PATCH_NETS)]
foreach name $spares {
  if {[$block findInst $name] eq "NULL"} {
    error "patch picture: used spare $name is not in the layout"
  }
}
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    error "patch picture: rerouted net $name is not in the layout"
  }
}

# MARKS
# Highlights are refused outside the GUI, so the image is made in a hidden
# GUI session, with the other signal wires left out so that the patch shows.
set die [$block getDieArea]
set resolution [expr {[$die dx] / $dbu / 900}]

proc mark_patch {} {
  global spares nets resolution die dbu
  foreach name $nets {
    gui::highlight_net $name 2
  }
  foreach name $spares {
    gui::highlight_inst $name 3
  }
  set x [expr {[$die xMax] / $dbu - 30}]
  set y [expr {[$die yMax] / $dbu - 10}]
  gui::add_label $x $y "used spares" center magenta 16 legend_spares
  gui::add_label $x [expr {$y - 8}] "rerouted nets" center cyan 16 legend_nets
  save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
}

file delete $::env(PICTURE_PNG)
gui::show mark_patch false
if {![file exists $::env(PICTURE_PNG)]} {
  error "patch picture: no image written to $::env(PICTURE_PNG)"
}
puts "PATCH PICTURE [llength $spares] used spares and [llength $nets] rerouted nets marked in $::env(PICTURE_PNG)"
