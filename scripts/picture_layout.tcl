# LAYOUT
if {[info exists ::env(PLATFORM_DIR)]} {
  set lef_dir [file join $::env(PLATFORM_DIR) lef]
} else {
  set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow part.tcl]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach name [list asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
              {*}$macro_masters] {
  read_lef [file join $lef_dir $name.lef]
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
