set repo [file dirname [file dirname [file normalize [info script]]]]
source [file join $repo flow part.tcl]

# LIMITS
set site_limit 5.0
set reach_limit 20.0
set window_um 6.48
set window_layers {M1 M2 M3 M4 M5 M6 M7}

set failures {}

proc fail_input {message} {
  puts "FAIL input: $message"
  puts "SPARES FAIL"
  exit 1
}

proc result {name ok figure {reason ""}} {
  global failures
  if {$ok} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure; $reason"
    lappend failures $name
  }
}

# The reach of each kind and the room for another change are targets of a
# layout without used spares. After a change they are reported, not held.
proc plan_result {name ok figure {reason ""}} {
  global used_cells
  if {[dict size $used_cells] == 0} {
    result $name $ok $figure $reason
  } else {
    puts "NOTE $name: $figure; not held, since [dict size $used_cells] spares are used"
  }
}

proc short_master {name} {
  regsub {_ASAP7_75t_[A-Z]+$} $name {} name
  return $name
}

# INPUT
foreach name {SPARE_DB SPARE_PLAN SPARE_DIR} {
  if {![info exists ::env($name)]} {
    fail_input "$name is not set"
  }
}
foreach name {SPARE_DB SPARE_PLAN} {
  if {![file readable $::env($name)]} {
    fail_input "$::env($name) cannot be read"
  }
}
file mkdir $::env(SPARE_DIR)
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_input "$::env(SPARE_DB) holds no block"
}
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# A bad-input case edits the database in memory before anything is read from it.
if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} {
  puts "CASE $::env(SPARE_CASE)"
  source $::env(SPARE_CASE)
}

# USED SPARES LIST
source [file join [file dirname [file normalize [info script]]] spare_used.tcl]
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {[catch {read_used_spares $used_file} used_spares]} {
  fail_input $used_spares
}

# PLAN
set stream [open $::env(SPARE_PLAN)]
set plan_lines [split [read $stream] \n]
close $stream
set planned {}
set clusters {}
set members {}
set header_seen 0
set line_number 0
foreach line $plan_lines {
  incr line_number
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[lindex $fields 0] eq "cluster"} {
    if {$fields ne {cluster kind site_x_um site_y_um instance master}} {
      fail_input "plan line $line_number has an unknown header: $line"
    }
    set header_seen 1
    continue
  }
  lassign $fields cluster kind site_x site_y instance master
  if {!$header_seen || [llength $fields] != 6 || ![string is integer -strict $cluster] ||
      $kind ni {control datapath} || ![string is double -strict $site_x] ||
      ![string is double -strict $site_y] || ![string match spare_${cluster}_* $instance]} {
    fail_input "plan line $line_number cannot be read: $line"
  }
  if {[dict exists $planned $instance]} {
    fail_input "plan line $line_number repeats $instance"
  }
  if {[dict exists $clusters $cluster]} {
    if {[dict get $clusters $cluster kind] ne $kind ||
        [dict get $clusters $cluster site] ne [list $site_x $site_y]} {
      fail_input "plan line $line_number gives cluster $cluster another kind or site"
    }
  } else {
    dict set clusters $cluster [dict create kind $kind site [list $site_x $site_y]]
  }
  dict set planned $instance [dict create cluster $cluster master $master]
  dict lappend members $cluster $instance
}
if {[dict size $planned] == 0} {
  fail_input "$::env(SPARE_PLAN) plans no spare"
}
set planned_kinds {}
dict for {instance entry} $planned {
  if {[is_spare_name $instance]} {
    dict incr planned_kinds [short_master [dict get $entry master]]
  }
}
foreach cluster [dict keys $clusters] {
  foreach tie {tie_low tie_high} {
    if {![dict exists $planned spare_${cluster}_$tie]} {
      fail_input "the plan gives cluster $cluster no $tie"
    }
  }
}

# SPARES IN THE DATABASE
set missing {}
set wrong_master {}
set unplaced {}
set statuses {}
set found {}
foreach instance [dict keys $planned] {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    lappend missing $instance
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $planned $instance master]} {
    lappend wrong_master "$instance is $master"
  }
  if {![$inst isPlaced]} {
    lappend unplaced $instance
  }
  dict incr statuses [$inst getPlacementStatus]
  dict set found $instance $inst
}
set extra {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
    lappend extra [$inst getName]
  }
}
set used_cells {}
foreach instance [dict keys $used_spares] {
  if {[dict exists $found $instance] && [is_spare_name $instance]} {
    dict set used_cells $instance [dict get $used_spares $instance function]
  }
}
set faults [concat [lmap name $missing {list missing $name}] $wrong_master \
  [lmap name $unplaced {list unplaced $name}] [lmap name $extra {list unplanned $name}]]
result plan [expr {[llength $faults] == 0}] \
  [format "%d of %d planned spares found, %d with another master, %d unplaced (%s), %d unplanned spare_* instances" \
    [dict size $found] [dict size $planned] [llength $wrong_master] [llength $unplaced] \
    [join [lmap {status count} $statuses {list $status $count}] ", "] [llength $extra]] \
  [join [lrange $faults 0 9] ", "]

# CLUSTER BOXES AND SITE DISTANCE
set farthest 0.0
set farthest_name ""
set strays {}
foreach cluster [dict keys $clusters] {
  lassign [dict get $clusters $cluster site] site_x site_y
  set box {}
  foreach instance [dict get $members $cluster] {
    if {![dict exists $found $instance]} {
      continue
    }
    set inst_box [[dict get $found $instance] getBBox]
    set x0 [$inst_box xMin]
    set y0 [$inst_box yMin]
    set x1 [$inst_box xMax]
    set y1 [$inst_box yMax]
    set distance [expr {hypot(($x0 + $x1) / 2.0 / $dbu - $site_x, ($y0 + $y1) / 2.0 / $dbu - $site_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name $instance
    }
    if {$distance > $site_limit} {
      lappend strays [format "%s %.2f um" $instance $distance]
    }
    if {$box eq ""} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
  }
  dict set clusters $cluster box $box
}
result site_distance [expr {[llength $strays] == 0}] \
  [format "farthest spare %.2f um from its site (%s), limit %.1f um, %d beyond" $farthest $farthest_name $site_limit \
    [llength $strays]] \
  [join [lrange $strays 0 9] ", "]

# PINS
set pin_faults {}
set inputs_total 0
set inputs_tied 0
set outputs_total 0
set outputs_open 0
foreach instance [dict keys $found] {
  if {[string match *_tie_* $instance] || [dict exists $used_spares $instance]} {
    continue
  }
  set cluster [dict get $planned $instance cluster]
  set tie_nets [list spare_${cluster}_low spare_${cluster}_high]
  foreach iterm [[dict get $found $instance] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs_total
      if {$net_name in $tie_nets} {
        incr inputs_tied
      } else {
        lappend pin_faults "$instance/[$mterm getName] on [expr {$net_name eq {} ? {no net} : $net_name}]"
      }
    } else {
      incr outputs_total
      if {$net_name eq ""} {
        incr outputs_open
      } else {
        lappend pin_faults "$instance/[$mterm getName] drives $net_name"
      }
    }
  }
}
result pins [expr {[llength $pin_faults] == 0}] \
  "$inputs_tied of $inputs_total inputs on their own cluster's tie nets, $outputs_open of $outputs_total outputs open" \
  [join [lrange $pin_faults 0 9] ", "]

# USED SPARES
set used_faults {}
set wired 0
dict for {instance entry} $used_spares {
  set faults [used_spare_faults $block $instance $entry]
  incr wired [expr {[llength $faults] == 0}]
  lappend used_faults {*}$faults
}
result used [expr {[llength $used_faults] == 0}] \
  [format "%d spares listed as used (%s), %d wired as listed" [dict size $used_spares] \
    [expr {$used_file eq "" ? "no list given" : [file tail $used_file]}] $wired] \
  [join [lrange $used_faults 0 9] ", "]

# TIE NETS
set tie_faults {}
set tie_loads 0
foreach cluster [dict keys $clusters] {
  foreach {level pin} {low L high H} {
    set net_name spare_${cluster}_$level
    set tie spare_${cluster}_tie_$level
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend tie_faults "no net $net_name"
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend tie_faults "$net_name reaches a port"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers $name/[[$iterm getMTerm] getName]
      } else {
        incr tie_loads
        if {![string match spare_${cluster}_* $name]} {
          lappend tie_faults "$net_name loads $name/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {$drivers ne [list $tie/$pin]} {
      lappend tie_faults "$net_name driven by [expr {[llength $drivers] ? [join $drivers { and }] : {nothing}}]"
    }
  }
}
result tie_nets [expr {[llength $tie_faults] == 0}] \
  "[expr {2 * [dict size $clusters]}] tie nets with $tie_loads loads, [llength $tie_faults] driven wrongly or loading another cluster" \
  [join [lrange $tie_faults 0 9] ", "]

# DONT_TOUCH
# The tree builder stops at a dont_touch flop, so the spare flops must be free.
# A change clears dont_touch on a gate that it uses, and sets it again on the
# tie nets after the edit.
set touch_faults {}
set marked 0
foreach instance [dict keys $found] {
  set inst [dict get $found $instance]
  set flop [string match SDFH* [[$inst getMaster] getName]]
  if {$flop && [$inst isDoNotTouch]} {
    lappend touch_faults "flop $instance is dont_touch"
  } elseif {!$flop && ![$inst isDoNotTouch] && ![dict exists $used_cells $instance]} {
    lappend touch_faults "$instance is not dont_touch"
  }
  incr marked [$inst isDoNotTouch]
}
foreach cluster [dict keys $clusters] {
  foreach level {low high} {
    set net [$block findNet spare_${cluster}_$level]
    if {$net ne "NULL"} {
      if {![$net isDoNotTouch]} {
        lappend touch_faults "net spare_${cluster}_$level is not dont_touch"
      }
      incr marked [$net isDoNotTouch]
    }
  }
}
result dont_touch [expr {[llength $touch_faults] == 0}] \
  "$marked spare cells and tie nets dont_touch, [llength $touch_faults] set wrongly" \
  [join [lrange $touch_faults 0 9] ", "]

# REACH
# Only clusters with spares left count, and a used spare counts as a cell.
set standard_types {CORE CORE_TIEHIGH CORE_TIELOW CORE_TIESWITCH CORE_FEEDTHRU}
set physical_masters {TAPCELL_* FILLER* DECAP*}
set left {}
foreach cluster [dict keys $clusters] {
  dict set left $cluster 0
  foreach instance [dict get $members $cluster] {
    if {[dict exists $found $instance] && [is_spare_name $instance] && ![dict exists $used_cells $instance]} {
      dict incr left $cluster
    }
  }
}
set site_points {}
foreach cluster [dict keys $clusters] {
  if {[dict get $left $cluster] == 0} {
    continue
  }
  lassign [dict get $clusters $cluster site] x y
  lappend site_points [expr {$x * $dbu}] [expr {$y * $dbu}]
}
set standard_cells 0
set functional_cells 0
set cell_points {}
set worst 0.0
set worst_name ""
set beyond {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni $standard_types} {
    continue
  }
  set skip 0
  foreach pattern $physical_masters {
    if {[string match $pattern [$master getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  incr standard_cells
  if {[string match spare_* [$inst getName]] && ![dict exists $used_cells [$inst getName]]} {
    continue
  }
  incr functional_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lappend cell_points $x $y
  set nearest 1e30
  foreach {site_x site_y} $site_points {
    set square [expr {($site_x - $x) ** 2 + ($site_y - $y) ** 2}]
    if {$square < $nearest} {
      set nearest $square
    }
  }
  set nearest [expr {sqrt($nearest) / $dbu}]
  if {$nearest > $reach_limit} {
    lappend beyond [list [$inst getName] $nearest]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
set beyond [lmap entry [lsort -real -decreasing -index 1 $beyond] {format "%s %.2f um" {*}$entry}]
set sites_left [expr {[llength $site_points] / 2}]
result reach [expr {[llength $beyond] == 0 && $functional_cells > 0 && $sites_left > 0}] \
  [format "farthest of %d standard cells %.2f um from a cluster site (%s), limit %.1f um, %d beyond, %d of %d clusters with spares left" \
    $functional_cells $worst $worst_name $reach_limit [llength $beyond] $sites_left [dict size $clusters]] \
  [expr {$functional_cells && $sites_left ? [join [lrange $beyond 0 9] ", "] : "no standard cell or no cluster with spares left"}]

# REACH BY KIND
# Kinds whose clusters are the same share one pass over the cells.
set kind_sites {}
foreach cluster [lsort -integer [dict keys $clusters]] {
  foreach instance [dict get $members $cluster] {
    if {[dict exists $found $instance] && [is_spare_name $instance] && ![dict exists $used_cells $instance]} {
      set kind [short_master [[[dict get $found $instance] getMaster] getName]]
      if {![dict exists $kind_sites $kind] || [lindex [dict get $kind_sites $kind] end] != $cluster} {
        dict lappend kind_sites $kind $cluster
      }
    }
  }
}
set kind_faults {}
set kind_figures {}
set reach_of_sites {}
foreach kind [lsort [dict keys $kind_sites]] {
  set site_list [dict get $kind_sites $kind]
  if {![dict exists $reach_of_sites $site_list]} {
    set kind_points {}
    foreach cluster $site_list {
      lassign [dict get $clusters $cluster site] x y
      lappend kind_points [expr {$x * $dbu}] [expr {$y * $dbu}]
    }
    set farthest_square 0.0
    foreach {x y} $cell_points {
      set nearest 1e30
      foreach {site_x site_y} $kind_points {
        set square [expr {($site_x - $x) ** 2 + ($site_y - $y) ** 2}]
        if {$square < $nearest} {
          set nearest $square
        }
      }
      if {$nearest > $farthest_square} {
        set farthest_square $nearest
      }
    }
    dict set reach_of_sites $site_list [expr {sqrt($farthest_square) / $dbu}]
  }
  set kind_reach [dict get $reach_of_sites $site_list]
  lappend kind_figures [format "%s %.2f um (%d clusters)" $kind $kind_reach [llength $site_list]]
  if {$kind_reach > $reach_limit} {
    lappend kind_faults [format "%s %.2f um" $kind $kind_reach]
  }
}
foreach kind [lsort [dict keys $planned_kinds]] {
  if {![dict exists $kind_sites $kind]} {
    lappend kind_faults "$kind has no free spare"
  }
}
plan_result reach_by_kind [expr {[llength $kind_faults] == 0 && [llength $cell_points] > 0}] \
  "farthest standard cell from a cluster with a free spare of each kind, limit $reach_limit um: [join $kind_figures {, }]" \
  [expr {[llength $cell_points] ? [join $kind_faults ", "] : "no standard cell"}]

# CAPACITY FOR ANOTHER CTRL-SIZED CHANGE
# The free spares within reach of the issue select and of the ring registers
# must hold the gates and flops of the CTRL change. The netlist is flat, so
# only the cells that keep the unit's name (its registers, clock gates and
# synchronizers) are found by query.
set change_file [file join $repo eco ctrl logic.tsv]
if {![file readable $change_file]} {
  fail_input "$change_file cannot be read"
}
set stream [open $change_file]
set change_lines [split [read $stream] \n]
close $stream
set change_masters {INV INVx2 INVX2 INVx2 BUF BUFx2 SDFH SDFHx1}
set demand {}
foreach line $change_lines {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set kind [lindex [split $line \t] 1]
  if {$kind eq "MOVE"} {
    continue
  }
  set master [expr {[dict exists $change_masters $kind] ? [dict get $change_masters $kind] : "${kind}x1"}]
  if {![dict exists $planned_kinds $master]} {
    fail_input "$change_file uses $kind, which no spare of the plan serves"
  }
  dict incr demand $master
}
if {[dict size $demand] == 0} {
  fail_input "$change_file holds no gate"
}

# A kind takes its own cells first and then those that serve it with tied
# inputs, in the order of the change planner. Kinds with the fewest servers
# are filled first.
set servers {
  SDFHx1 {SDFHx1} BUFx2 {BUFx2} NAND3x1 {NAND3x1} NOR3x1 {NOR3x1} AOI22x1 {AOI22x1} OAI22x1 {OAI22x1}
  AOI21x1 {AOI21x1 AOI22x1} OAI21x1 {OAI21x1 OAI22x1}
  NAND2x1 {NAND2x1 NAND3x1 AOI22x1} NOR2x1 {NOR2x1 NOR3x1 OAI22x1}
  INVx2 {INVx2 XOR2x1 XNOR2x1 NAND2x1 NOR2x1}
}
foreach master [dict keys $demand] {
  if {![dict exists $servers $master]} {
    fail_input "no serving order for $master"
  }
}

set free_spares {}
dict for {instance inst} $found {
  if {[is_spare_name $instance] && ![dict exists $used_cells $instance]} {
    set box [$inst getBBox]
    lappend free_spares [list [short_master [[$inst getMaster] getName]] \
      [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set capacity_faults {}
set capacity_figures {}
set limit_square [expr {($reach_limit * $dbu) ** 2}]
foreach {unit pattern} [list issue_select ${instance_prefix}u_backend.u_issue_select.* \
    ring_registers ${instance_prefix}u_ring.u_regs.*] {
  set unit_points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in $standard_types && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend unit_points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {[llength $unit_points] == 0} {
    lappend capacity_faults "$unit: no cell matches $pattern"
    continue
  }
  set reachable {}
  foreach spare $free_spares {
    lassign $spare kind spare_x spare_y
    foreach {x y} $unit_points {
      if {($spare_x - $x) ** 2 + ($spare_y - $y) ** 2 <= $limit_square} {
        dict incr reachable $kind
        break
      }
    }
  }
  set remaining $reachable
  set figures {}
  dict for {master kinds} $servers {
    if {![dict exists $demand $master]} {
      continue
    }
    set need [dict get $demand $master]
    set taken {}
    foreach kind $kinds {
      set have [expr {[dict exists $remaining $kind] ? [dict get $remaining $kind] : 0}]
      set take [expr {min($have, $need)}]
      if {$take > 0} {
        dict incr remaining $kind -$take
        incr need -$take
        lappend taken "$take $kind"
      }
    }
    set served [expr {[dict get $demand $master] - $need}]
    lappend figures "$master $served of [dict get $demand $master] ([join $taken {, }])"
    if {$need > 0} {
      lappend capacity_faults "$unit $master $served of [dict get $demand $master]"
    }
  }
  set within [join [lmap {kind count} $reachable {list $kind $count}] ", "]
  lappend capacity_figures "$unit ([expr {[llength $unit_points] / 2}] cells, free within reach: $within): [join $figures {, }]"
}
plan_result capacity [expr {[llength $capacity_faults] == 0}] \
  "the CTRL change ([file tail $change_file]) on the free spares within $reach_limit um of a unit's cell: [join $capacity_figures {; }]" \
  [join $capacity_faults ", "]

# COUNTS
set planned_count {}
dict for {instance entry} $planned {
  dict incr planned_count [dict get $entry master]
}
set found_count {}
set used_count {}
dict for {instance inst} $found {
  dict incr found_count [[$inst getMaster] getName]
  if {[dict exists $used_cells $instance]} {
    dict incr used_count [[$inst getMaster] getName]
  }
}
set count_faults {}
set by_master {}
foreach master [lsort [dict keys $planned_count]] {
  set have [expr {[dict exists $found_count $master] ? [dict get $found_count $master] : 0}]
  set taken [expr {[dict exists $used_count $master] ? [dict get $used_count $master] : 0}]
  lappend by_master "[short_master $master] [expr {$have - $taken}][expr {$taken ? " ($taken used)" : ""}]"
  if {$have != [dict get $planned_count $master]} {
    lappend count_faults "[short_master $master] $have of [dict get $planned_count $master]"
  }
}
result counts [expr {[llength $count_faults] == 0}] [join $by_master ", "] [join $count_faults ", "]

set kind_clusters {}
set kind_cells {}
set kind_used {}
dict for {cluster entry} $clusters {
  set kind [dict get $entry kind]
  dict incr kind_clusters $kind
  foreach instance [dict get $members $cluster] {
    if {[dict exists $found $instance]} {
      dict incr kind_cells $kind
    }
    if {[dict exists $used_cells $instance]} {
      dict incr kind_used $kind
    }
  }
}
foreach kind {control datapath} {
  puts [format "KIND %s: %d clusters, %d cells, %d used" $kind \
    [expr {[dict exists $kind_clusters $kind] ? [dict get $kind_clusters $kind] : 0}] \
    [expr {[dict exists $kind_cells $kind] ? [dict get $kind_cells $kind] : 0}] \
    [expr {[dict exists $kind_used $kind] ? [dict get $kind_used $kind] : 0}]]
}
puts [format "TOTAL %d spare cells, %d of them used, %.2f%% of the %d standard cells, which leave out taps, fill and decaps (%d without the spares left)" \
  [dict size $found] [dict size $used_cells] [expr {$standard_cells ? 100.0 * [dict size $found] / $standard_cells : 0}] \
  $standard_cells $functional_cells]

# TRACK USE AROUND EACH CLUSTER
# Routed lengths are counted on each shape's centre line, as in the
# congestion report, but within a window centred on the cluster rather than
# on the fixed tile grid. Each window is filed under the 2.16 um rows and
# columns it covers, so that a shape looks only at the windows of its own
# row or column.
set tile [expr {round(2.16 * $dbu)}]
set half [expr {round($window_um * $dbu / 2)}]
set windows {}
foreach cluster [dict keys $clusters] {
  set box [dict get $clusters $cluster box]
  if {$box eq ""} {
    continue
  }
  lassign $box x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set window [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
  dict set windows $cluster $window
  lassign $window wx0 wy0 wx1 wy1
  for {set row [expr {$wy0 / $tile}]} {$row <= ($wy1 - 1) / $tile} {incr row} {
    lappend windows_in_row($row) $cluster
  }
  for {set column [expr {$wx0 / $tile}]} {$column <= ($wx1 - 1) / $tile} {incr column} {
    lappend windows_in_column($column) $cluster
  }
}

array set used {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $window_layers} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {$x1 - $x0 >= $y1 - $y0} {
      set centre [expr {($y0 + $y1) / 2}]
      set key [expr {$centre / $tile}]
      if {![info exists windows_in_row($key)]} {
        continue
      }
      foreach cluster $windows_in_row($key) {
        lassign [dict get $windows $cluster] wx0 wy0 wx1 wy1
        set length [expr {min($x1, $wx1) - max($x0, $wx0)}]
        if {$centre >= $wy0 && $centre < $wy1 && $length > 0} {
          set used($cluster,$layer) [expr {[info exists used($cluster,$layer)] ? $used($cluster,$layer) + $length : $length}]
        }
      }
    } else {
      set centre [expr {($x0 + $x1) / 2}]
      set key [expr {$centre / $tile}]
      if {![info exists windows_in_column($key)]} {
        continue
      }
      foreach cluster $windows_in_column($key) {
        lassign [dict get $windows $cluster] wx0 wy0 wx1 wy1
        set length [expr {min($y1, $wy1) - max($y0, $wy0)}]
        if {$centre >= $wx0 && $centre < $wx1 && $length > 0} {
          set used($cluster,$layer) [expr {[info exists used($cluster,$layer)] ? $used($cluster,$layer) + $length : $length}]
        }
      }
    }
  }
}

# A window has its layer's tracks across its full width, with nothing taken
# off for macros, blockages or the notch.
set side [expr {2 * $half}]
foreach layer $window_layers {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    fail_input "the technology has no layer $layer"
  }
  set tracks($layer) [expr {double($side) / [$tech_layer getPitch]}]
}

# SPARE LIST
set database_name [file tail $::env(SPARE_DB)]
set list_file [file join $::env(SPARE_DIR) ${design_top}_spares.tsv]
set stream [open $list_file w]
puts $stream [format "# Written by scripts/spare_list.tcl from the final database (%s) and %s." $database_name \
  [expr {$used_file eq "" ? "no list of used spares" : "the list of used spares ([file tail $used_file])"}]]
puts $stream [join {instance master cluster kind x_um y_um orientation input_nets state function} \t]
foreach cluster [lsort -integer [dict keys $clusters]] {
  foreach instance [dict get $members $cluster] {
    if {[string match *_tie_* $instance] || ![dict exists $found $instance]} {
      continue
    }
    set inst [dict get $found $instance]
    set box [$inst getBBox]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
        lappend inputs [$mterm getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
      }
    }
    if {[dict exists $used_cells $instance]} {
      set state used
      set function [dict get $used_cells $instance]
    } else {
      set state spare
      set function -
    }
    puts $stream [format "%s\t%s\t%d\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s" $instance [[$inst getMaster] getName] $cluster \
      [dict get $clusters $cluster kind] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getOrient] \
      [join $inputs " "] $state $function]
  }
}
puts $stream ""
puts $stream [join {cluster tie_low net_low tie_high net_high} \t]
foreach cluster [lsort -integer [dict keys $clusters]] {
  set row [list $cluster]
  foreach level {low high} {
    set tie spare_${cluster}_tie_$level
    set net_name "-"
    if {[dict exists $found $tie]} {
      foreach iterm [[dict get $found $tie] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net_name [[$iterm getNet] getName]
        }
      }
    } else {
      set tie "-"
    }
    lappend row $tie $net_name
  }
  puts $stream [join $row \t]
}
close $stream

# CLUSTER TABLE
set cluster_file [file join $::env(SPARE_DIR) ${design_top}_spare_clusters.tsv]
set stream [open $cluster_file w]
puts $stream [format "# Written by scripts/spare_list.tcl from the final database (%s). Track use is the share of a %.2f um window's tracks taken by routed signal and clock wires, and free tracks are counted across the window." \
  $database_name [expr {$side / $dbu}]]
set header {cluster kind site_x_um site_y_um box_x0_um box_y0_um box_x1_um box_y1_um cells spares_left spares_used}
foreach layer $window_layers {
  lappend header ${layer}_use_pct
}
foreach layer $window_layers {
  lappend header ${layer}_free_tracks
}
puts $stream [join $header \t]
array set shares {}
foreach cluster [lsort -integer [dict keys $clusters]] {
  set entry [dict get $clusters $cluster]
  set row [list $cluster [dict get $entry kind] {*}[dict get $entry site]]
  set cells 0
  set taken 0
  foreach instance [dict get $members $cluster] {
    incr cells [dict exists $found $instance]
    incr taken [dict exists $used_cells $instance]
  }
  if {![dict exists $windows $cluster]} {
    lappend row - - - - $cells [dict get $left $cluster] $taken
    foreach layer [concat $window_layers $window_layers] {
      lappend row -
    }
    puts $stream [join $row \t]
    continue
  }
  foreach value [dict get $entry box] {
    lappend row [format %.3f [expr {$value / $dbu}]]
  }
  lappend row $cells [dict get $left $cluster] $taken
  set free {}
  foreach layer $window_layers {
    set length [expr {[info exists used($cluster,$layer)] ? $used($cluster,$layer) : 0}]
    set share [expr {$length / ($tracks($layer) * $side)}]
    lappend shares($layer) $share
    lappend row [format %.1f [expr {100 * $share}]]
    lappend free [format %.1f [expr {$tracks($layer) - double($length) / $side}]]
  }
  puts $stream [join [concat $row $free] \t]
}
close $stream

foreach layer $window_layers {
  if {![info exists shares($layer)]} {
    puts "TRACKS $layer: no cluster window"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$shares($layer)] / [llength $shares($layer)]}]
  set most [tcl::mathfunc::max {*}$shares($layer)]
  puts [format "TRACKS %s: mean %.1f%%, max %.1f%% of %.1f tracks over %d cluster windows" \
    $layer [expr {100 * $mean}] [expr {100 * $most}] $tracks($layer) [llength $shares($layer)]]
}
puts "WROTE $list_file"
puts "WROTE $cluster_file"

# VERDICT
if {[llength $failures] > 0} {
  puts "SPARES FAIL"
  exit 1
}
puts "SPARES PASS"
