# GDS RECORDS
# The writer stamps the build time into the two dates of BGNLIB and BGNSTR,
# so their data is hashed as zeros and two builds of one commit agree.
set dated_records {1 BGNLIB 5 BGNSTR}
set date_bytes 24

proc fail_usage {message} {
  puts "BASE FAIL: $message"
  puts "usage: tclsh check_base.tcl \[-write SOURCE\] SUMS FOLDER"
  exit 1
}

proc gds_feed {data pipe} {
  global dated_records date_bytes
  set size [string length $data]
  set offset 0
  set start 0
  set ended 0
  while {$offset < $size && !$ended} {
    if {[binary scan $data @${offset}Sucu length type] != 2 || $length < 4 || $length % 2 ||
        $offset + $length > $size} {
      error "no GDS record at byte $offset"
    }
    if {$offset == 0 && $type != 0} {
      error "the stream does not begin with a HEADER record"
    }
    if {[dict exists $dated_records $type]} {
      if {$length != $date_bytes + 4} {
        error "[dict get $dated_records $type] at byte $offset holds [expr {$length - 4}] bytes, not $date_bytes"
      }
      puts -nonewline $pipe [string range $data $start [expr {$offset + 3}]]
      puts -nonewline $pipe [binary format x$date_bytes]
      set start [expr {$offset + $length}]
    }
    set ended [expr {$type == 4}]
    incr offset $length
  }
  if {!$ended} {
    error "no ENDLIB record"
  }
  if {[string trim [string range $data $offset end] \0] ne ""} {
    error "data after ENDLIB at byte $offset"
  }
  puts -nonewline $pipe [string range $data $start end]
}

proc digest {path} {
  set stream [open $path r]
  fconfigure $stream -translation binary
  set data [read $stream]
  close $stream
  set pipe [open |sha256sum r+]
  fconfigure $pipe -translation binary
  set failed [catch {
    if {[string match *.gds $path]} {
      gds_feed $data $pipe
    } else {
      puts -nonewline $pipe $data
    }
  } message]
  if {$failed} {
    catch {close $pipe}
    error $message
  }
  chan close $pipe write
  set line [gets $pipe]
  close $pipe
  if {![regexp {^([0-9a-f]{64}) } $line -> sum]} {
    error "sha256sum gave '$line'"
  }
  return $sum
}

# ARGUMENTS
set source ""
if {[lindex $argv 0] eq "-write"} {
  set source [lindex $argv 1]
  set argv [lrange $argv 2 end]
  if {$source eq ""} {
    fail_usage "-write needs a description of the build"
  }
}
if {[llength $argv] != 2} {
  fail_usage "two arguments expected, got [llength $argv]"
}
lassign $argv sums folder

# WRITE THE SUMS
if {$source ne ""} {
  set lines [list \
    "# Written by scripts/check_base.tcl -write from the final files of $source." \
    "# The GDS digest is taken with the dates of its BGNLIB and BGNSTR records as zeros."]
  set misses {}
  set sums_written {}
  foreach name {final.v final.def final.gds} {
    set path [file join $folder $name]
    if {![file isfile $path] || ![file readable $path]} {
      puts "FAIL $name: $path is missing or cannot be read"
      lappend misses $name
    } elseif {[catch {digest $path} sum]} {
      puts "FAIL $name: $sum"
      lappend misses $name
    } else {
      lappend lines "$sum  $name"
      lappend sums_written "$name $sum"
    }
  }
  if {[llength $misses] > 0} {
    puts "BASE FAIL: [join $misses {, }] in $folder, so $sums is not written"
    exit 1
  }
  file mkdir [file dirname $sums]
  set stream [open $sums w]
  puts $stream [join $lines \n]
  close $stream
  foreach line $sums_written {
    puts "WROTE $line"
  }
  puts "BASE SUMS: 3 files of $folder written to $sums"
  exit 0
}

# READ THE SUMS
if {[catch {open $sums r} stream]} {
  puts "FAIL $sums: cannot be read"
  puts "BASE FAIL: no checksums"
  exit 1
}
set expected {}
set line_number 0
foreach line [split [read $stream] \n] {
  incr line_number
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  if {![regexp {^([0-9a-f]{64})  ([^/ ]+)$} $line -> sum name] || [dict exists $expected $name]} {
    puts "FAIL $sums: line $line_number cannot be read: $line"
    puts "BASE FAIL: $sums is malformed"
    exit 1
  }
  dict set expected $name $sum
}
close $stream
if {[dict size $expected] == 0} {
  puts "FAIL $sums: no checksum"
  puts "BASE FAIL: no checksums"
  exit 1
}

# CHECK
set misses {}
dict for {name sum} $expected {
  set path [file join $folder $name]
  if {![file isfile $path] || ![file readable $path]} {
    puts "FAIL $name: $path is missing or cannot be read"
    lappend misses $name
  } elseif {[catch {digest $path} actual]} {
    puts "FAIL $name: $actual"
    lappend misses $name
  } elseif {$actual ne $sum} {
    puts "FAIL $name: sha256 $actual, expected $sum"
    lappend misses $name
  } else {
    puts "PASS $name: sha256 $actual"
  }
}
if {[llength $misses] > 0} {
  puts "BASE FAIL: [join $misses {, }] in $folder not as in $sums"
  exit 1
}
puts "BASE PASS: [dict size $expected] files in $folder as in $sums"
