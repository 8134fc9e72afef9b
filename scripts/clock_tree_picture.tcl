foreach name {PICTURE_DEF PICTURE_PNG} {
  if {![info exists ::env($name)]} {
    error "clock tree picture: $name is not set"
  }
}

source [file join [file dirname [info script]] picture_layout.tcl]

# TREES
# The port tree is everything below port_root, gates included. Its leaves
# are the cells below it that drive flops.
proc tree_below {root} {
  set cells {}
  set leaves {}
  set flops {}
  set next [list [[$root findITerm Y] getNet]]
  while {[llength $next] > 0} {
    set nets $next
    set next {}
    foreach net $nets {
      set drives_flops 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master]} {
          lappend cells [$inst getName]
          set out [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
          lappend next [[$inst findITerm $out] getNet]
        } elseif {[string match SDFH* $master]} {
          lappend flops [$inst getName]
          set drives_flops 1
        }
      }
      if {$drives_flops} {
        lappend leaves [[[$net getFirstOutput] getInst] getName]
      }
    }
  }
  return [list $cells $leaves $flops]
}

set port_root [$block findInst port_root]
if {$port_root eq "NULL"} {
  error "clock tree picture: no port_root in $::env(PICTURE_DEF)"
}
lassign [tree_below $port_root] port_cells port_leaves port_flops
set main_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkbuf_.*_clk$} $name]} {
    lappend main_cells $name
  }
}
if {[llength $port_leaves] == 0 || [llength $main_cells] == 0} {
  error "clock tree picture: no tree found"
}

# MARKS
# Highlights and labels work only inside the GUI, so the image is made in a
# hidden GUI session. Wires would hide the marks, so only cells, macros and
# pins are drawn.
set die [$block getDieArea]
set resolution [expr {[$die dx] / $dbu / 900}]

# The GUI's highlight groups are green, yellow, cyan, magenta and red, from 0.
# A buffer is a pixel or two at this scale, so each tree cell also gets a
# mark of its own, and each leaf a circle.
set highlight_group {main 1 register 2 port 3 leaf 4}

# mark NAME TEXT COLOR SIZE: a label centred on the instance NAME, one of each colour
proc mark {name text color size} {
  global dbu
  set box [[[ord::get_db_block] findInst $name] getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
    $text center $color $size ${color}_$name
}

proc mark_trees {} {
  global main_cells port_cells port_leaves port_flops port_root die dbu resolution highlight_group
  foreach name $port_flops {
    gui::highlight_inst $name [dict get $highlight_group register]
  }
  foreach name [concat $port_cells [list [$port_root getName]]] {
    gui::highlight_inst $name [dict get $highlight_group port]
    mark $name "\u25c6" magenta 12
  }
  foreach name $main_cells {
    gui::highlight_inst $name [dict get $highlight_group main]
    mark $name "\u25c6" yellow 14
  }
  foreach name $port_leaves {
    gui::highlight_inst $name [dict get $highlight_group leaf]
    mark $name "\u25cb" red 28
  }
  set legend_x [expr {[$die xMax] / $dbu - 42}]
  set legend_y [expr {[$die yMax] / $dbu - 10}]
  foreach {text color} {"main tree buffers" yellow "port tree buffers and gates" magenta "port-path leaves" red "port registers" cyan} {
    gui::add_label $legend_x $legend_y $text center $color 16 legend_[string map {" " _} $text]
    set legend_y [expr {$legend_y - 8}]
  }
  save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
}

file delete $::env(PICTURE_PNG)
gui::show mark_trees false
if {![file exists $::env(PICTURE_PNG)]} {
  error "clock tree picture: no image written to $::env(PICTURE_PNG)"
}
puts "CLOCK TREE PICTURE [llength $main_cells] main tree buffers, [llength $port_cells] port tree cells, [llength $port_leaves] port-path leaves, [llength $port_flops] port registers in $::env(PICTURE_PNG)"
