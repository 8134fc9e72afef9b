set corners slow
source [file join [file dirname [info script]] .. common.tcl]

read_stage_input
set block [ord::get_db_block]

# EDIT LOG
set lost {}
set gained {}
set created {}

proc read_rows {path} {
  set rows {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend rows [split $line \t]
  }
  close $stream
  return $rows
}

# The database refuses to move a pin off a dont_touch net, so a tie net is
# freed for the edit and held again after it.
proc move_pin {iterm net_name} {
  global block lost gained created
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    return
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  }
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    lappend lost [$old getName]
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  lappend gained $net_name
}

# USED SPARES
foreach row [read_rows $::env(ECO_SPARES)] {
  lassign $row name function pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "edit: $name is no spare cell of the layout"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach pair $pins {
    lassign [split $pair =] pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "edit: $name has no pin $pin"
    }
    move_pin $iterm $net_name
  }
  $inst setDoNotTouch $held
  puts "EDIT spare $name: $function"
}

# MOVED PINS
foreach row [read_rows $::env(ECO_MOVES)] {
  lassign $row name pin from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "edit: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $from} {
    error "edit: $name/$pin is not on $from"
  }
  move_pin $iterm $to
  puts "EDIT move $name/$pin from $from to $to"
}

# WIRES
# A net that lost a pin loses its wires, since they still reach that pin. A
# net that only gained pins keeps them, and the router adds the branches.
set lost [lsort -unique $lost]
set changed [lsort -unique [concat $lost $gained $created]]
foreach name $lost {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "EDIT [llength $changed] nets changed: [llength $lost] rerouted whole, [llength $created] new, [expr {[llength $changed] - [llength $lost] - [llength $created]}] with new branches"

set stream [open [file join [file dirname $::env(FLOW_OUT)] changed_nets.txt] w]
puts $stream "# Nets whose pins the patch changed; the router routes these alone."
foreach name $changed {
  puts $stream $name
}
close $stream

set stream [open [file join [file dirname $::env(FLOW_OUT)] stripped_nets.txt] w]
puts $stream "# New nets, and nets that lost a pin and whose wires were removed whole."
foreach name [lsort -unique [concat $lost $created]] {
  puts $stream $name
}
close $stream

write_stage_output
