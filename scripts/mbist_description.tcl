package require json
package require json::write

# ARGUMENTS
set source_file dft/mbist.json
set include_file tb/ifu_mbist_codes.svh
set interface_file doc/interface.rst
set design_file design.json
set view_file ""
set netlist_file ""
set write_include 0
set period_ps ""
set part_title ""
set usage "usage: mbist_description.tcl ?-source JSON? ?-include SVH? ?-doc RST? ?-part TITLE? ?-design JSON? ?-view OUTPUT? ?-netlist VERILOG? ?-period-ps PS? ?-write?"
set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments option]
  switch -- $option {
    -source  { set arguments [lassign $arguments source_file] }
    -include { set arguments [lassign $arguments include_file] }
    -doc     { set arguments [lassign $arguments interface_file] }
    -part    { set arguments [lassign $arguments part_title] }
    -design  { set arguments [lassign $arguments design_file] }
    -view    { set arguments [lassign $arguments view_file] }
    -netlist { set arguments [lassign $arguments netlist_file] }
    -period-ps { set arguments [lassign $arguments period_ps] }
    -write   { set write_include 1 }
    default  { puts "MBIST DESCRIPTION FAIL: unknown option '$option'; $usage"; exit 1 }
  }
}

proc fail {message} {
  puts "MBIST DESCRIPTION FAIL: $message"
  exit 1
}

proc read_text {path} {
  if {[catch {open $path} stream]} {
    fail "cannot read $path"
  }
  set text [read $stream]
  close $stream
  return $text
}

proc read_json {path} {
  if {[catch {json::json2dict [read_text $path]} data]} {
    fail "$path is not JSON: $data"
  }
  return $data
}

# get DICT KEY...: the value, or a failure that names the missing key
proc get {data args} {
  if {![dict exists $data {*}$args]} {
    fail "$::source_file has no '[join $args .]'"
  }
  return [dict get $data {*}$args]
}

proc need_integer {value what} {
  if {![string is integer -strict $value] || $value < 0} {
    fail "$what is '$value', not a whole number"
  }
  return $value
}

proc need_bits {value length what} {
  if {![regexp {^[01]+$} $value] || [string length $value] != $length} {
    fail "$what is '$value', not $length binary digits"
  }
  return $value
}

proc hex_value {text what} {
  if {![regexp {^0x([0-9A-Fa-f_]+)$} $text -> digits]} {
    fail "$what is '$text', not a 0x number"
  }
  return [expr {"0x[string map {_ {}} $digits]" + 0}]
}

proc word_number {word} {
  set words {one 1 two 2 three 3 four 4 five 5 six 6 seven 7 eight 8}
  if {[string is integer -strict $word]} {
    return $word
  }
  if {[dict exists $words [string tolower $word]]} {
    return [dict get $words [string tolower $word]]
  }
  return -1
}

set description [read_json $source_file]
set design [read_json $design_file]

# TAP
set tap [get $description tap]
set ir_length [need_integer [get $tap ir_length] "tap.ir_length"]
set capture_ir [need_bits [get $tap capture_ir] $ir_length "tap.capture_ir"]
set tck_period [get $tap tck_period_ns]

set register_length [dict create]
set register_capture [dict create]
set register_fields [dict create]
foreach register [get $tap registers] {
  set name [get $register name]
  set length [need_integer [get $register length] "the length of $name"]
  if {$length == 0 || [dict exists $register_length $name]} {
    fail "register $name is listed twice or has no bits"
  }
  dict set register_length $name $length
  dict set register_capture $name [get $register capture]
  set covered [lrepeat $length 0]
  set fields {}
  foreach field [get $register fields] {
    set field_name [get $field name]
    set msb [need_integer [get $field msb] "$name.$field_name msb"]
    set lsb [need_integer [get $field lsb] "$name.$field_name lsb"]
    if {$msb < $lsb || $msb >= $length} {
      fail "field $name.$field_name holds bits $msb:$lsb of a $length-bit register"
    }
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      if {[lindex $covered $bit]} {
        fail "bit $bit of $name is in two fields"
      }
      lset covered $bit 1
    }
    lappend fields $field_name $msb $lsb
  }
  if {0 in $covered} {
    fail "register $name has bits in no field"
  }
  dict set register_fields $name $fields
}

set instruction_code [dict create]
set code_instruction [dict create]
foreach instruction [get $tap instructions] {
  set name [get $instruction name]
  set code [need_bits [get $instruction code] $ir_length "the code of $name"]
  set register [get $instruction register]
  if {![dict exists $register_length $register]} {
    fail "instruction $name selects $register, which is not among the registers"
  }
  if {[dict exists $instruction_code $name] || [dict exists $code_instruction $code]} {
    fail "instruction $name or its code $code is listed twice"
  }
  dict set instruction_code $name $code
  dict set code_instruction $code $name
}
foreach name {IDCODE MBIST_CTRL MBIST_STATUS BYPASS} {
  if {![dict exists $instruction_code $name]} {
    fail "no instruction $name"
  }
}

# IEEE 1149.1 sets bit 0 of every IDCODE.
set idcode [hex_value [dict get $register_capture IDCODE] "the IDCODE capture"]
if {[dict get $register_length IDCODE] != 32 || ($idcode & 1) != 1 || $idcode > 0xFFFFFFFF} {
  fail [format "IDCODE 0x%08X in %d bits is no valid IDCODE" $idcode [dict get $register_length IDCODE]]
}

proc field_bits {register field} {
  foreach {name msb lsb} [dict get $::register_fields $register] {
    if {$name eq $field} {
      return [list $msb $lsb]
    }
  }
  fail "register $register has no field '$field'"
}
lassign [field_bits MBIST_STATUS done] done_msb done_lsb
lassign [field_bits MBIST_STATUS fail] fail_msb fail_lsb
lassign [field_bits MBIST_CTRL start] start_msb start_lsb
if {$done_msb != $done_lsb || $start_msb != $start_lsb} {
  fail "MBIST_STATUS.done and MBIST_CTRL.start must be single bits"
}
set fail_count [expr {$fail_msb - $fail_lsb + 1}]

# FAIL BITS
set mbist [get $description mbist]
set clock_period [get $mbist clock_period_ns]

# A speed grade runs MBIST at its own core period.
if {$period_ps ne ""} {
  if {![string is integer -strict $period_ps] || $period_ps <= 0} {
    fail "-period-ps '$period_ps' is not a positive number of picoseconds"
  }
  set clock_period [format %g [expr {$period_ps / 1000.0}]]
}
set fail_bits [dict create]
set deepest 0
foreach entry [get $mbist fail_bits] {
  set bit [need_integer [get $entry bit] "a fail bit"]
  if {$bit >= $fail_count || [dict exists $fail_bits $bit]} {
    fail "fail bit $bit is listed twice or lies outside MBIST_STATUS.fail ($fail_count bits)"
  }
  foreach key {unit index instance macro words width} {
    get $entry $key
  }
  need_integer [dict get $entry index] "the index of fail bit $bit"
  set words [need_integer [dict get $entry words] "the words of fail bit $bit"]
  need_integer [dict get $entry width] "the width of fail bit $bit"
  if {[dict exists $entry way]} {
    need_integer [dict get $entry way] "the way of fail bit $bit"
  }
  dict set fail_bits $bit $entry
  set deepest [expr {max($deepest, $words)}]
}
if {[dict size $fail_bits] != $fail_count} {
  fail "[dict size $fail_bits] fail bits are listed for the $fail_count bits of MBIST_STATUS.fail"
}
set instances {}
for {set bit 0} {$bit < $fail_count} {incr bit} {
  lappend instances [dict get $fail_bits $bit instance]
}
if {[llength [lsort -unique $instances]] != $fail_count} {
  fail "two fail bits name one instance"
}

# fail_mask TEXTS: the fail bits of the macros whose instance path holds one of TEXTS
proc fail_mask {texts} {
  set mask 0
  foreach text $texts {
    set found 0
    for {set bit 0} {$bit < $::fail_count} {incr bit} {
      if {[string first $text [dict get $::fail_bits $bit instance]] >= 0} {
        set mask [expr {$mask | (1 << ($bit + $::fail_lsb))}]
        set found 1
      }
    }
    if {!$found} {
      fail "stuck text '$text' names no macro of the fail-bit map"
    }
  }
  return $mask
}

# START TO DONE
set timing [get $mbist start_to_done]
set cycles [need_integer [get $timing cycles] "mbist.start_to_done.cycles"]
set elements [get $mbist elements]
set sum 0
set element_parts 0
foreach part [get $timing parts] {
  set part_cycles [need_integer [get $part cycles] "a part of start_to_done"]
  incr sum $part_cycles
  set part_name [get $part part]
  if {$part_name in $elements} {
    set operations [expr {[llength $part_name] - 1}]
    if {$part_cycles != $operations * $deepest} {
      fail "element '$part_name' takes $part_cycles cycles, not $operations operations over $deepest words"
    }
    incr element_parts
  }
}
if {$element_parts != [llength $elements]} {
  fail "start_to_done.parts has $element_parts of the [llength $elements] March elements"
}
if {$sum != $cycles} {
  fail "the parts of start_to_done add up to $sum cycles, not $cycles"
}
set measured [get $timing measured]
set lowest [need_integer [get $measured lowest] "start_to_done.measured.lowest"]
set highest [need_integer [get $measured highest] "start_to_done.measured.highest"]
if {$highest == 0 || $lowest > $cycles || $highest < $cycles} {
  fail "the stated $cycles cycles lie outside the measured $lowest to $highest of [get $measured run]"
}

# SEQUENCES
# The TAP is simulated over each sequence: the instruction loaded at each Update-IR,
# the bits shifted at each Update-DR and the edge at which done is sampled.
set tap_next {
  Test-Logic-Reset {Run-Test/Idle Test-Logic-Reset}
  Run-Test/Idle    {Run-Test/Idle Select-DR-Scan}
  Select-DR-Scan   {Capture-DR Select-IR-Scan}
  Capture-DR       {Shift-DR Exit1-DR}
  Shift-DR         {Shift-DR Exit1-DR}
  Exit1-DR         {Pause-DR Update-DR}
  Pause-DR         {Pause-DR Exit2-DR}
  Exit2-DR         {Shift-DR Update-DR}
  Update-DR        {Run-Test/Idle Select-DR-Scan}
  Select-IR-Scan   {Capture-IR Test-Logic-Reset}
  Capture-IR       {Shift-IR Exit1-IR}
  Shift-IR         {Shift-IR Exit1-IR}
  Exit1-IR         {Pause-IR Update-IR}
  Pause-IR         {Pause-IR Exit2-IR}
  Exit2-IR         {Shift-IR Update-IR}
  Update-IR        {Run-Test/Idle Select-DR-Scan}
}

# expand SEQUENCE: tms, tdi and tdo strings with one character per TCK
proc expand {name} {
  set tms ""
  set tdi ""
  set tdo ""
  foreach step [get $::sequences $name steps] {
    set step_tms [get $step tms]
    set step_tdi [get $step tdi]
    set step_tdo [get $step tdo]
    set repeat 1
    if {[dict exists $step repeat]} {
      set repeat [need_integer [dict get $step repeat] "the repeat of '[get $step step]'"]
    }
    set length [string length $step_tms]
    if {![regexp {^[01]+$} $step_tms] || ![regexp {^[01]+$} $step_tdi] || ![regexp {^[-01s]+$} $step_tdo]
        || [string length $step_tdi] != $length || [string length $step_tdo] != $length} {
      fail "step '[get $step step]' of the $name sequence has tms, tdi and tdo of unequal length or other characters"
    }
    append tms [string repeat $step_tms $repeat]
    append tdi [string repeat $step_tdi $repeat]
    append tdo [string repeat $step_tdo $repeat]
  }
  return [list $tms $tdi $tdo]
}

# run STATE IR START TMS TDI TDO: the end state, IR and start bit, and a list of events
proc run_tap {state ir start tms tdi tdo} {
  set events {}
  set shifted ""
  set ir_shift ""
  for {set edge 0} {$edge < [string length $tms]} {incr edge} {
    set tms_bit [string index $tms $edge]
    set tdi_bit [string index $tdi $edge]
    set tdo_mark [string index $tdo $edge]
    set shifting [expr {$state in {Shift-DR Shift-IR}}]
    if {$shifting != ($tdo_mark ne "-")} {
      fail "tdo is [expr {$shifting ? {not read} : {read}}] at TCK $edge in $state"
    }
    switch -- $state {
      Test-Logic-Reset {
        set ir [dict get $::instruction_code IDCODE]
        set start 0
      }
      Capture-IR {
        set ir_shift $::capture_ir
        set shifted ""
      }
      Shift-IR {
        if {$tdo_mark ne [string index $ir_shift end]} {
          fail "tdo at TCK $edge should read $tdo_mark in Shift-IR, but the IR shifts out [string index $ir_shift end]"
        }
        set ir_shift [string range "$tdi_bit$ir_shift" 0 end-1]
        append shifted $tdi_bit
      }
      Update-IR {
        if {[string length $shifted] != $::ir_length} {
          fail "an IR scan shifts [string length $shifted] bits, not $::ir_length"
        }
        set ir [string reverse $shifted]
        lappend events update_ir $edge $ir
      }
      Capture-DR {
        set shifted ""
        lappend events capture_dr $edge $ir
      }
      Shift-DR {
        set instruction [instruction_of $ir]
        if {$instruction eq "MBIST_CTRL" && $tdo_mark ne $start} {
          fail "tdo at TCK $edge should read $tdo_mark, but MBIST_CTRL shifts out the start bit $start"
        }
        if {$instruction eq "MBIST_STATUS" && $tdo_mark ne "s"} {
          fail "tdo at TCK $edge shifts MBIST_STATUS and must be marked s"
        }
        append shifted $tdi_bit
      }
      Update-DR {
        set instruction [instruction_of $ir]
        set expected [dict get $::register_length [register_of $instruction]]
        if {[string length $shifted] != $expected} {
          fail "a DR scan of $instruction shifts [string length $shifted] bits, not $expected"
        }
        if {$instruction eq "MBIST_CTRL"} {
          set start [string index $shifted $::start_lsb]
        }
        lappend events update_dr $edge [list $instruction $shifted]
      }
    }
    set state [lindex [dict get $::tap_next $state] $tms_bit]
  }
  return [list $state $ir $start $events]
}

proc instruction_of {code} {
  if {[dict exists $::code_instruction $code]} {
    return [dict get $::code_instruction $code]
  }
  return BYPASS
}

proc register_of {instruction} {
  foreach entry [get $::tap instructions] {
    if {[dict get $entry name] eq $instruction} {
      return [dict get $entry register]
    }
  }
}

set sequences [get $mbist sequences]
lassign [expand start] start_tms start_tdi start_tdo
lassign [expand wait] wait_tms wait_tdi wait_tdo
lassign [expand status] status_tms status_tdi status_tdo

# The start sequence begins in any state. From each of the sixteen, its TMS must
# reach the path that it takes from Test-Logic-Reset within five TCK.
proc walk {state tms} {
  set states {}
  foreach bit [split $tms ""] {
    set state [lindex [dict get $::tap_next $state] $bit]
    lappend states $state
  }
  return $states
}
set reset_path [lrange [walk Test-Logic-Reset $start_tms] 4 end]
foreach state [dict keys $tap_next] {
  if {[lrange [walk $state $start_tms] 4 end] ne $reset_path} {
    fail "the start sequence takes another path from $state than from Test-Logic-Reset"
  }
}
lassign [run_tap Test-Logic-Reset [dict get $instruction_code IDCODE] 0 $start_tms $start_tdi $start_tdo] state ir start events
if {$state ne "Run-Test/Idle" || $start != 1} {
  fail "the start sequence ends in $state with the start bit $start, not in Run-Test/Idle with it set"
}
set last_update {}
set control_updates {}
foreach {kind edge detail} $events {
  if {$kind eq "update_dr"} {
    set last_update [list $edge [lindex $detail 0]]
    if {[lindex $detail 0] eq "MBIST_CTRL"} {
      lappend control_updates [string index [lindex $detail 1] $start_lsb]
    }
  }
}
if {$last_update ne [list [expr {[string length $start_tms] - 1}] MBIST_CTRL]} {
  fail "the start bit must be set by an Update-DR of MBIST_CTRL at the last TCK of the start sequence"
}

# MBIST starts only on an Update-DR of MBIST_CTRL with 1 that follows one with 0 after
# the core reset, so the start sequence must hold both.
if {[lrange $control_updates end-1 end] ne {0 1}} {
  fail "the start sequence updates MBIST_CTRL with the start bits {$control_updates}, and must end with an update of 0 and then one of 1"
}

lassign [run_tap Run-Test/Idle $ir $start $wait_tms $wait_tdi $wait_tdo] state ir start events
if {$state ne "Run-Test/Idle" || [llength $events] > 0} {
  fail "the wait must stay in Run-Test/Idle"
}
set wait_tcks [string length $wait_tms]

lassign [run_tap Run-Test/Idle $ir $start $status_tms $status_tdi $status_tdo] state ir start events
set status_capture -1
foreach {kind edge detail} $events {
  if {$kind eq "capture_dr" && [instruction_of $detail] eq "MBIST_STATUS"} {
    if {$status_capture >= 0} {
      fail "the status sequence reads MBIST_STATUS twice"
    }
    set status_capture $edge
  }
}
if {$state ne "Run-Test/Idle" || $status_capture < 0} {
  fail "the status sequence must read MBIST_STATUS and end in Run-Test/Idle"
}
if {[string first s $status_tdo] < 0 || [regexp {s[-01]+s} $status_tdo] || [regexp -all s $status_tdo] != [dict get $register_length MBIST_STATUS]} {
  fail "the status sequence must read the [dict get $register_length MBIST_STATUS] status bits in one run of s"
}
set status_first_bit [string first s $status_tdo]

# Done passes two TCK flops, so a Capture-DR loads the value that done had at the
# edge two ahead of it.
set status_sample [expr {$status_capture - 2}]
set sample_edges [expr {$wait_tcks + $status_sample + 1}]
set sample_ns [expr {$sample_edges * $tck_period}]
set done_ns [expr {($cycles + 1) * $clock_period}]
if {$sample_ns <= $done_ns} {
  fail [format "the status read samples done %.0f ns after the start, before the %.0f ns that a run can take" $sample_ns $done_ns]
}

# EXPECTED STATUS
if {![dict exists $design bench plusargs]} {
  fail "$design_file has no bench plusargs"
}
set plusargs [dict get $design bench plusargs]
set expected_words {}
set described_runs {}
foreach entry [get $mbist expected_status] {
  set case [get $entry case]
  set run [get $entry run]
  set status [hex_value [get $entry status] "the status of '$case'"]
  if {$status >> [dict get $register_length MBIST_STATUS]} {
    fail "the status of '$case' is wider than MBIST_STATUS"
  }
  set stuck [get $entry stuck]
  if {$run eq "null"} {
    set expected 0
  } else {
    if {$run ni $plusargs} {
      fail "expected status '$case' names the run '$run', which $design_file does not hold"
    }
    set listed {}
    if {[regexp {\+stuck_inst=(\S+)} $run -> list]} {
      foreach item [split $list ,] {
        lappend listed [lindex [split $item :] 0]
      }
    }
    if {$listed ne $stuck} {
      fail "expected status '$case' lists the stuck texts {$stuck}, and its run {$listed}"
    }
    set expected [expr {(1 << $done_lsb) | [fail_mask $stuck]}]
  }
  if {$status != $expected} {
    fail [format "expected status '%s' is 0x%04X, but the fail-bit map gives 0x%04X" $case $status $expected]
  }
  lappend expected_words $case $run $status
  lappend described_runs $run
}
foreach run $plusargs {
  if {[regexp {\+test=mbist} $run] && $run ni $described_runs} {
    fail "the run '$run' has no expected status"
  }
}

# INTERFACE DOCUMENT
# The TAP section's instruction and fail-bit tables, its IR length, Capture-IR value,
# IDCODE, status fields and March elements are compared with the description.
set lines [split [read_text $interface_file] "\n"]

# document_section PATTERN: the lines of the section whose title matches PATTERN
proc document_section {pattern} {
  set section {}
  set inside 0
  for {set index 0} {$index < [llength $::lines]} {incr index} {
    set line [lindex $::lines $index]
    set next [lindex $::lines [expr {$index + 1}]]
    if {[regexp {^-{3,}$} $next] && [string trim $line] ne ""} {
      set inside [string match $pattern $line]
    }
    if {$inside} {
      lappend section $line
    }
  }
  return $section
}
set section [document_section "TAP (*"]
if {[llength $section] == 0} {
  fail "$interface_file has no TAP section"
}
set section_text [regsub -all {\s+} [join $section " "] " "]

# A part's own section restates MBIST_STATUS, moves fail bits of the TAP
# section's table to a way and adds the fail bits of its other macros.
set part_section {}
if {$part_title ne ""} {
  set part_section [document_section $part_title]
  if {[llength $part_section] == 0} {
    fail "$interface_file has no section '$part_title'"
  }
}
set part_text [regsub -all {\s+} [join $part_section " "] " "]

# table_rows TITLE ?SECTION?: the body rows of the list-table TITLE, each a list of cell texts
proc table_rows {title {section ""}} {
  if {$section eq ""} {
    set section $::section
  }
  set rows {}
  set found 0
  foreach line $section {
    if {[regexp {^\.\. list-table::\s*(.*)$} $line -> name]} {
      set found [expr {[string trim $name] eq $title}]
      continue
    }
    if {!$found} {
      continue
    }
    if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
      lappend rows [list [string trim $cell]]
    } elseif {[regexp {^\s+- (.*)$} $line -> cell] && [llength $rows] > 0} {
      lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
    } elseif {[regexp {^\s{5,}(\S.*)$} $line -> more] && [llength $rows] > 0} {
      set row [lindex $rows end]
      lset row end "[lindex $row end] [string trim $more]"
      lset rows end $row
    } elseif {[regexp {^\S} $line] && [llength $rows] > 0} {
      break
    }
  }
  if {!$found || [llength $rows] < 2} {
    fail "$::interface_file has no list-table '$title' in the section that it was looked for in"
  }
  return [lrange $rows 1 end]
}

proc doc_fail {message} {
  fail "$::interface_file and $::source_file disagree: $message"
}

if {![regexp {with an? (\w+)-bit instruction register} $section_text -> ir_word] || [word_number $ir_word] != $ir_length} {
  doc_fail "the document does not give a $ir_length-bit instruction register"
}
if {![regexp {Capture-IR loads ([01]+)} $section_text -> doc_capture] || $doc_capture ne $capture_ir} {
  doc_fail "Capture-IR loads [expr {[info exists doc_capture] ? $doc_capture : {nothing stated}}] in the document, $capture_ir here"
}

set documented {}
foreach row [table_rows Instructions] {
  lassign $row code_cell name_cell register_cell
  if {![regexp {^([01]+)} $code_cell -> code] || ![regexp {``(\w+)``} $name_cell -> name]} {
    doc_fail "an instruction row reads '$row'"
  }
  # A part's section gives its own IDCODE and MBIST_STATUS in the third column of its table.
  if {$name in {IDCODE MBIST_STATUS} && $part_title ne ""} {
    set part_cell ""
    foreach part_row [table_rows "" $part_section] {
      if {[string match *$name* [lindex $part_row 0]]} {
        set part_cell [lindex $part_row 2]
      }
    }
    if {$name eq "MBIST_STATUS"} {
      set register_cell $part_cell
    } else {
      set register_cell "[dict get $register_length IDCODE] bits, $part_cell"
    }
  }
  if {![regexp {^(\d+) bits?\M} $register_cell -> length]} {
    doc_fail "the instruction $name has no register length"
  }
  if {![dict exists $instruction_code $name]} {
    doc_fail "instruction $name is documented but not described"
  }
  if {[dict get $instruction_code $name] ne $code} {
    doc_fail "$name has the code $code in the document, [dict get $instruction_code $name] here"
  }
  set register [register_of $name]
  if {[dict get $register_length $register] != $length} {
    doc_fail "$name selects $length bits in the document, [dict get $register_length $register] here"
  }
  if {$name eq "IDCODE"} {
    if {![regexp {0x[0-9A-Fa-f_]+} $register_cell doc_idcode] || [hex_value $doc_idcode "the documented IDCODE"] != $idcode} {
      doc_fail "the IDCODE value differs"
    }
  }
  if {$name eq "MBIST_STATUS"} {
    if {![regexp {bit (\d+) done} $register_cell -> doc_done] || $doc_done != $done_lsb} {
      doc_fail "the done bit of MBIST_STATUS differs"
    }
    if {![regexp {bits (\d+):(\d+) fail} $register_cell -> doc_msb doc_lsb] || $doc_msb != $fail_msb || $doc_lsb != $fail_lsb} {
      doc_fail "the fail bits of MBIST_STATUS differ"
    }
  }
  lappend documented $name
}
foreach name [dict keys $instruction_code] {
  if {$name ni $documented} {
    doc_fail "instruction $name is not in the document's instruction table"
  }
}

# The part's prose gives the way of fail bits that the TAP section's table
# lists by bank, and the size of any macro that differs from that table.
set prose_way [dict create]
set prose_size [dict create]
foreach {-> first second way words width depth} [regexp -all -inline \
    {bits (\d+) and (\d+) (?:are )?the way (\d+) (?:data|tag) macros(?: \((\d+)x(\d+), depth (\d+)\))?} $part_text] {
  foreach bit [list $first $second] {
    dict set prose_way $bit $way
    if {$words ne ""} {
      dict set prose_size $bit [list $words $width $depth]
    }
  }
}

set fail_rows [table_rows "Fail bits"]
if {$part_title ne ""} {
  lappend fail_rows {*}[table_rows "Fail bits added in [string tolower $part_title 0 0]" $part_section]
}
set documented_bits {}
foreach row $fail_rows {
  lassign $row bits_cell macro_cell depth_cell
  if {[regexp {^(\d+) to (\d+)$} $bits_cell -> first last]} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend bits $bit
    }
  } else {
    set bits [regexp -all -inline {\d+} $bits_cell]
  }
  if {![regexp {^([^,(]+),(?:\s*way (\d+),)?([^(]*)\((\d+)x(\d+)\)} $macro_cell -> unit row_way copies row_words row_width]} {
    doc_fail "a fail-bit row reads '$row'"
  }
  if {[regexp {(\d+) to (\d+)} $copies -> first last]} {
    set indexes {}
    for {set index $first} {$index <= $last} {incr index} {
      lappend indexes $index
    }
  } else {
    set indexes [regexp -all -inline {\d+} $copies]
  }
  if {[llength $bits] != [llength $indexes]} {
    doc_fail "the fail-bit row '$bits_cell' names [llength $bits] bits for [llength $indexes] macros"
  }
  foreach bit $bits index $indexes {
    set way $row_way
    lassign [list $row_words $row_width [string trim $depth_cell]] words width depth
    if {[dict exists $prose_way $bit]} {
      set way [dict get $prose_way $bit]
    }
    if {[dict exists $prose_size $bit]} {
      lassign [dict get $prose_size $bit] words width depth
    }
    if {$depth != $words} {
      doc_fail "fail bit $bit has a depth of $depth for a macro of ${words}x$width"
    }
    if {![dict exists $fail_bits $bit] || $bit in $documented_bits} {
      doc_fail "fail bit $bit is documented twice or is not described"
    }
    set entry [dict get $fail_bits $bit]
    set entry_way [expr {[dict exists $entry way] ? [dict get $entry way] : ""}]
    if {![string equal -nocase [string trim $unit] [dict get $entry unit]] || $index != [dict get $entry index]
        || $words != [dict get $entry words] || $width != [dict get $entry width] || $way ne $entry_way} {
      doc_fail "fail bit $bit is $unit $index[expr {$way eq "" ? "" : " way $way"}] (${words}x$width) in the document, [dict get $entry unit] [dict get $entry index][expr {$entry_way eq "" ? "" : " way $entry_way"}] ([dict get $entry words]x[dict get $entry width]) here"
    }
    lappend documented_bits $bit
  }
}
if {[llength $documented_bits] != $fail_count} {
  doc_fail "the document's fail-bit table lists [llength $documented_bits] of the $fail_count bits"
}

# Elements without a direction in the document may run either way.
if {![regexp {March C- \(([^)]*)\)} $section_text -> doc_elements]} {
  doc_fail "the document names no March C- elements"
}
set doc_elements [lmap element [split $doc_elements ";"] {string trim $element}]
if {[llength $doc_elements] != [llength $elements]} {
  doc_fail "the document has [llength $doc_elements] March elements, the description [llength $elements]"
}
foreach doc_element $doc_elements element $elements {
  set operations [lrange $element 1 end]
  if {[lindex $doc_element 0] in {up down}} {
    set same [expr {$doc_element eq $element}]
  } else {
    set same [expr {$doc_element eq $operations}]
  }
  if {!$same} {
    doc_fail "the March element '$doc_element' is '$element' in the description"
  }
}

# NETLIST
if {$netlist_file ne ""} {
  set netlist_text [read_text $netlist_file]
  set macro_names [lsort -unique [lmap bit [dict keys $fail_bits] {dict get $fail_bits $bit macro}]]
  set macro_count 0
  foreach name $macro_names {
    incr macro_count [regexp -all -line "^\\s*$name\\s" $netlist_text]
  }
  if {$macro_count != $fail_count} {
    fail "$netlist_file holds $macro_count macros, and MBIST_STATUS has $fail_count fail bits"
  }
  dict for {bit entry} $fail_bits {
    set pattern "^\\s*[dict get $entry macro]\\s+\\\\?[string map {. \\. [ \\[ ] \\]} [dict get $entry instance]]\\s"
    if {![regexp -line $pattern $netlist_text]} {
      fail "$netlist_file has no [dict get $entry macro] named [dict get $entry instance] (fail bit $bit)"
    }
  }
}

# TESTBENCH INCLUDE
proc vector {name bits} {
  set width [string length $bits]
  return [format "localparam bit \[%d:0\] %s = %d'b%s;" [expr {$width - 1}] $name $width [string reverse $bits]]
}

set svh {}
lappend svh "// Generated by scripts/mbist_description.tcl from $source_file. Edit the JSON and run the script with -write."
lappend svh ""
lappend svh "// TAP"
lappend svh "localparam int TAP_IR_LENGTH = $ir_length;"
lappend svh [vector IR_CAPTURE [string reverse $capture_ir]]
foreach instruction [get $tap instructions] {
  lappend svh [vector "IR_[dict get $instruction name]" [string reverse [dict get $instruction code]]]
}
lappend svh [format "localparam bit \[31:0\] IDCODE_VALUE = 32'h%08X;" $idcode]
lappend svh "localparam real TCK_PERIOD_NS = $tck_period;"
lappend svh ""
lappend svh "// DATA REGISTERS"
foreach register [get $tap registers] {
  set name [dict get $register name]
  lappend svh "localparam int DR_${name}_LENGTH = [dict get $register length];"
  foreach {field msb lsb} [dict get $register_fields $name] {
    if {![string equal -nocase $field $name]} {
      set prefix "${name}_[string toupper $field]"
      lappend svh "localparam int ${prefix}_MSB = $msb;"
      lappend svh "localparam int ${prefix}_LSB = $lsb;"
    }
  }
}
lappend svh ""
lappend svh "// FAIL BITS"
lappend svh "localparam int MBIST_MACROS = $fail_count;"
lappend svh "localparam string MBIST_FAIL_INSTANCE \[MBIST_MACROS\] = '\{"
for {set bit 0} {$bit < $fail_count} {incr bit} {
  set separator [expr {$bit < $fail_count - 1 ? "," : ""}]
  lappend svh "  \"[dict get $fail_bits $bit instance]\"$separator"
}
lappend svh "\};"
lappend svh ""
lappend svh "// SEQUENCES"
lappend svh "// Bit i of a vector belongs to the i-th TCK of its sequence."
foreach {name tms tdi tdo} [list START $start_tms $start_tdi $start_tdo STATUS $status_tms $status_tdi $status_tdo] {
  lappend svh "localparam int SEQUENCE_${name}_TCKS = [string length $tms];"
  lappend svh [vector SEQUENCE_${name}_TMS $tms]
  lappend svh [vector SEQUENCE_${name}_TDI $tdi]
  lappend svh [vector SEQUENCE_${name}_TDO_CHECKED [string map {0 1 1 1 - 0 s 0} $tdo]]
  lappend svh [vector SEQUENCE_${name}_TDO [string map {- 0 s 0} $tdo]]
}
lappend svh "localparam int SEQUENCE_WAIT_TCKS = $wait_tcks;"
lappend svh "localparam int SEQUENCE_STATUS_FIRST_BIT = $status_first_bit;"
lappend svh "localparam int SEQUENCE_STATUS_SAMPLE = $status_sample;"
lappend svh "localparam int MBIST_START_TO_DONE_CYCLES = $cycles;"
set svh_text "[join $svh \n]\n"

if {$write_include} {
  set stream [open $include_file w]
  puts -nonewline $stream $svh_text
  close $stream
} elseif {![file exists $include_file] || [read_text $include_file] ne $svh_text} {
  fail "$include_file is not what $source_file gives; run scripts/mbist_description.tcl -write"
}

# HAND-OFF VIEW
proc json_string {text} {
  return [json::write string $text]
}

proc json_value {value} {
  if {[regexp {^-?(0|[1-9][0-9]*)(\.[0-9]+)?$} $value]} {
    return $value
  }
  if {$value eq "null"} {
    return null
  }
  return [json_string $value]
}

proc json_dict {data} {
  set pairs {}
  dict for {key value} $data {
    lappend pairs $key [json_value $value]
  }
  return [json::write object {*}$pairs]
}

if {$view_file ne ""} {
  json::write indented 1
  json::write aligned 0

  set instructions [lmap entry [get $tap instructions] {json_dict $entry}]
  set registers {}
  foreach register [get $tap registers] {
    set fields [lmap field [dict get $register fields] {json_dict $field}]
    lappend registers [json::write object name [json_string [dict get $register name]] \
      length [dict get $register length] access [json_string [dict get $register access]] \
      capture [json_string [dict get $register capture]] fields [json::write array {*}$fields]]
  }
  set fail_view [lmap bit [lsort -integer [dict keys $fail_bits]] {json_dict [dict get $fail_bits $bit]}]
  set parts [lmap part [get $timing parts] {json_dict $part}]

  set sequence_view {}
  foreach {name tms tdi tdo} [list start $start_tms $start_tdi $start_tdo wait $wait_tms $wait_tdi $wait_tdo \
                                   status $status_tms $status_tdi $status_tdo] {
    lappend sequence_view $name [json::write object from [json_string [get $sequences $name from]] \
      tcks [string length $tms] tms [json_string $tms] tdi [json_string $tdi] tdo [json_string $tdo]]
  }

  set pattern_tms "$start_tms$wait_tms$status_tms"
  set pattern_tdi "$start_tdi$wait_tdi$status_tdi"
  set status_offset [expr {[string length $start_tms] + $wait_tcks}]
  set outcomes {}
  set status_words {}
  foreach {case run status} $expected_words {
    lappend status_words [json::write object case [json_string $case] run [json_value $run] \
      status [json_string [format "0x%04X" $status]]]
    if {$run eq "null"} {
      continue
    }
    set tdo "$start_tdo$wait_tdo$status_tdo"
    for {set bit 0} {$bit < [dict get $register_length MBIST_STATUS]} {incr bit} {
      set position [expr {$status_offset + $status_first_bit + $bit}]
      set tdo [string replace $tdo $position $position [expr {($status >> $bit) & 1}]]
    }
    lappend outcomes [json::write object case [json_string $case] run [json_value $run] \
      status [json_string [format "0x%04X" $status]] tdo [json_string $tdo]]
  }

  set view [json::write object \
    generated [json_string "by scripts/mbist_description.tcl from $source_file"] \
    design [json_string [get $description design]] \
    tap [json::write object ir_length $ir_length capture_ir [json_string $capture_ir] \
      tck_period_ns $tck_period tdo [json_string [get $tap tdo]] \
      instructions [json::write array {*}$instructions] registers [json::write array {*}$registers]] \
    mbist [json::write object algorithm [json_string [get $mbist algorithm]] \
      elements [json::write array {*}[lmap element $elements {json_string $element}]] \
      clock [json_string [get $mbist clock]] clock_period_ns $clock_period \
      fail_bits [json::write array {*}$fail_view] \
      start_to_done [json::write object cycles $cycles \
        time_ns [format %.1f [expr {$cycles * $clock_period}]] \
        counted [json_string [get $timing counted]] parts [json::write array {*}$parts] \
        measured [json_dict $measured]] \
      before_start [json_string [get $mbist before_start]] \
      expected_status [json::write array {*}$status_words]] \
    sequences [json::write object {*}$sequence_view] \
    pattern [json::write object \
      order [json_string "start, wait, status"] tcks [string length $pattern_tms] \
      tms [json_string $pattern_tms] tdi [json_string $pattern_tdi] \
      done_sampled_after_start_tcks $sample_edges \
      done_sampled_after_start_ns [format %.1f $sample_ns] \
      outcomes [json::write array {*}$outcomes]]]

  file mkdir [file dirname $view_file]
  set stream [open $view_file w]
  puts $stream $view
  close $stream
}

set margin [expr {100.0 * ($sample_ns - $done_ns) / $done_ns}]
puts [format "MBIST DESCRIPTION PASS: %d instructions, %d fail bits and %d expected status words agree with %s; %s %s; done in %d cycles (%.0f ns), sampled %d TCK (%.0f ns, %.1f%% margin) after the start%s" \
  [dict size $instruction_code] $fail_count [expr {[llength $expected_words] / 3}] $interface_file $include_file \
  [expr {$write_include ? "written" : "up to date"}] \
  $cycles [expr {$cycles * $clock_period}] $sample_edges $sample_ns $margin \
  [expr {$view_file ne "" ? "; view $view_file" : ""}]]
