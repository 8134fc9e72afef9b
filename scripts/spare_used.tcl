# LIST OF USED SPARES
# A row holds the instance, its function and every signal pin as PIN=NET,
# separated by tabs. No list means that no spare is used.
proc read_used_spares {path} {
  set used {}
  if {$path eq ""} {
    return $used
  }
  if {![file isfile $path] || [catch {open $path r} stream]} {
    error "the list of used spares $path cannot be read"
  }
  set lines [split [read $stream] \n]
  close $stream
  set line_number 0
  foreach line $lines {
    incr line_number
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    lassign $fields instance function pin_text
    if {[llength $fields] != 3 || ![regexp {^\S+$} $instance] || [string trim $function] eq "" ||
        [string trim $pin_text] eq ""} {
      error "$path line $line_number cannot be read: $line"
    }
    if {[dict exists $used $instance]} {
      error "$path line $line_number repeats $instance"
    }
    set pins {}
    foreach pair [regexp -all -inline {\S+} $pin_text] {
      if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $pair -> pin net] || [dict exists $pins $pin]} {
        error "$path line $line_number has a bad pin entry '$pair'"
      }
      dict set pins $pin $net
    }
    dict set used $instance [dict create function $function pins $pins]
  }
  return $used
}

# WIRING OF A USED SPARE
proc is_spare_name {instance} {
  return [expr {[regexp {^spare_[0-9]+_} $instance] && ![string match *_tie_* $instance]}]
}

# An output counts as loaded when its net reaches a port or another pin.
proc net_loaded {net driver} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# The faults of one listed spare, none when it is wired exactly as listed.
proc used_spare_faults {block instance entry} {
  if {![is_spare_name $instance]} {
    return [list "$instance is not a spare"]
  }
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    return [list "$instance is not in the layout"]
  }
  regexp {^spare_([0-9]+)_} $instance -> cluster
  set tie_nets [list spare_${cluster}_low spare_${cluster}_high]
  set listed [dict get $entry pins]
  set faults {}
  set tied 1
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    lappend pins $pin
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net_name ni $tie_nets} {
        set tied 0
      }
    } elseif {$net_name eq "" || ![net_loaded $net $iterm]} {
      lappend faults "$instance/$pin drives nothing"
    }
    if {![dict exists $listed $pin]} {
      lappend faults "$instance/$pin is not listed"
    } elseif {[dict get $listed $pin] ne $net_name} {
      lappend faults "$instance/$pin on [expr {$net_name eq {} ? {no net} : $net_name}], listed [dict get $listed $pin]"
    }
  }
  if {$tied} {
    return [list "$instance still on its ties"]
  }
  foreach pin [dict keys $listed] {
    if {$pin ni $pins} {
      lappend faults "$instance has no pin $pin"
    }
  }
  return $faults
}
