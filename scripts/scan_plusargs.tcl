package require json

lassign $argv description output                 ;# scan description, plusargs file to write
set chain_count 16
set clock_bits {clk 1 ring_clk 2 tck 4}
set scan_inputs {flop SI lockup D}

proc fail {message} {
  puts "SCAN SIM FAIL: $message"
  exit 1
}

proc field {object key context} {
  if {![dict exists $object $key]} {
    fail "$context has no '$key'"
  }
  return [dict get $object $key]
}

proc bit_field {object key context} {
  set value [field $object $key $context]
  if {$value ni {0 1}} {
    fail "$context has $key '$value', not 0 or 1"
  }
  return $value
}

proc flag_field {object key context} {
  set value [field $object $key $context]
  if {![string is boolean -strict $value]} {
    fail "$context has $key '$value', not true or false"
  }
  return [expr {[string is true $value] ? 1 : 0}]
}

# Netlist names are escaped identifiers, closed by a space.
proc verilog_path {instance pin} {
  return "dut.\\$instance .$pin"
}

# READ
if {[catch {open $description} stream]} {
  fail "cannot read the scan description $description"
}
set text [read $stream]
close $stream
if {[catch {json::json2dict $text} scan]} {
  fail "$description is not JSON: $scan"
}

# SHIFT SETTINGS
set shift [field $scan shift $description]
set capture [field $scan capture $description]
set shift_scan_en [bit_field $shift scan_en "the shift settings"]
set shift_test_mode [bit_field $shift test_mode "the shift settings"]
bit_field $capture scan_en "the capture settings"
bit_field $capture test_mode "the capture settings"

set period [field $shift period_ns "the shift settings"]
if {![string is double -strict $period] || $period <= 0} {
  fail "the shift period '$period' ns is not a positive number"
}
set period_ps [expr {round($period * 1000)}]

set clock_mask 0
set shift_clocks [field $shift clock_ports "the shift settings"]
foreach port $shift_clocks {
  if {![dict exists $clock_bits $port]} {
    fail "shift clock port '$port' is not a clock port of the block"
  }
  set clock_mask [expr {$clock_mask | [dict get $clock_bits $port]}]
}

# CHAINS
# Length and inversion are counted from the cells, so that the simulation
# checks the list itself and not only the summary beside it.
set chains [field $scan chains $description]
if {[llength $chains] != $chain_count} {
  fail "$description holds [llength $chains] chains, not $chain_count"
}

set plusargs [list "+shift_period_ps=$period_ps" "+shift_scan_en=$shift_scan_en" \
  "+shift_test_mode=$shift_test_mode" "+shift_clocks=$clock_mask"]
set probes {}
set seen {}
foreach chain $chains {
  set index [field $chain chain "a chain of $description"]
  if {![string is integer -strict $index] || $index < 0 || $index >= $chain_count || $index in $seen} {
    fail "chain number '$index' in $description is out of range or repeated"
  }
  lappend seen $index
  set context "chain $index"
  foreach {key port} {scan_in scan_in scan_out scan_out} {
    if {[field $chain $key $context] ne "$port\[$index\]"} {
      fail "$context has $key '[dict get $chain $key]', not $port\[$index\]"
    }
  }
  set length [field $chain length $context]
  set inverted [flag_field $chain inverted $context]
  set parity [flag_field $chain input_inverts $context]

  set flops 0
  set position 0
  set clock ""
  set latched 0
  set lockup_places {}
  foreach cell [field $chain cells $context] {
    set cell_context "cell $position of $context"
    set instance [field $cell instance $cell_context]
    set kind [field $cell kind $cell_context]
    set cell_clock [field $cell clock $cell_context]
    if {![dict exists $scan_inputs $kind]} {
      fail "$cell_context ($instance) is of kind '$kind', not flop or lockup"
    }
    if {$cell_clock ni $shift_clocks} {
      fail "$cell_context ($instance) is clocked by '$cell_clock', which does not run in shift"
    }
    if {$kind eq "lockup"} {
      lappend lockup_places [list $instance $cell_clock $position $flops]
      set latched 1
    } else {
      if {$clock ne "" && $cell_clock ne $clock && !$latched} {
        fail "$context passes from $clock to $cell_clock at cell $position without a lockup latch"
      }
      set clock $cell_clock
      set latched 0
    }

    lappend probes [format {check_cell(%d, %d, %d, %d, %s, "%s");} $index $position $flops $parity \
      [verilog_path $instance [dict get $scan_inputs $kind]] $instance]
    if {$kind eq "flop"} {
      incr flops
    }
    set parity [expr {$parity ^ [flag_field $cell inverts $cell_context]}]
    incr position
  }

  if {![string is integer -strict $length] || $length != $flops} {
    fail "$context has length '$length' but lists $flops flops"
  }
  if {$inverted != $parity} {
    fail "$context is marked [expr {$inverted ? {inverted} : {not inverted}}], but its cells invert it $parity times (mod 2)"
  }
  set lockups [lmap lockup [field $chain lockups $context] {
    list [field $lockup instance "a lockup of $context"] [field $lockup clock "a lockup of $context"] \
      [field $lockup position "a lockup of $context"] [field $lockup flops_before "a lockup of $context"]
  }]
  if {$lockups ne $lockup_places} {
    fail "the lockups of $context ($lockups) differ from its lockup cells ($lockup_places)"
  }

  lappend plusargs "+length$index=$flops" "+inverted$index=$parity"
}

# OUTPUT
# The cell probes go into an include file beside the plusargs, and the
# plusargs file names its folder.
set probe_file [file join [file dirname $output] scan_cells.svh]
set stream [open $probe_file w]
puts $stream [join $probes \n]
close $stream
lappend plusargs "+incdir+[file dirname [file normalize $output]]"

set stream [open $output w]
puts $stream [join $plusargs \n]
close $stream
