# The bar moves to just above the fifth worst cell. The worst cell is named
# with a need, and so are the cell with the most setup slack and a cell that
# does not exist.
set ordered [lsort -real -index 3 $rows]
if {[llength $ordered] < 6} {
  error "input hold case: fewer than six hold cells on the input paths"
}
set setup_bar_ps [expr {ceil(10.0 * [lindex $ordered 4 3] + 0.5) / 10.0}]
set worst [lindex $ordered 0 1]
set best [lindex $ordered end 1]
dict set named $worst "the case's own need"
dict set named $best "the case's cell over the bar"
dict set named no_such_hold_cell "the case's cell that does not exist"
puts "CASE named $worst"
puts "CASE over $best"
puts "CASE unknown no_such_hold_cell"
foreach row $ordered {
  lassign $row group cell master slack
  if {$slack < $setup_bar_ps && $cell ne $worst} {
    puts [format "CASE expect %s %+.1f" $cell $slack]
  }
}
