set corners slow
source [file join [file dirname [info script]] common.tcl]

read_stage_input

# Physical cells have no function, so the netlist leaves them out.
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} \
  [file rootname $::env(FLOW_OUT)].v

# GDS
# The standard cells come from the kit's layouts and stay instances. The
# macros have no layout, so their LEF abstracts stand in.
set final_def [file rootname $::env(FLOW_OUT)].def
set lef_files [list [file join $lef_dir asap7_tech_1x_201209.lef]]
foreach flavour $vt_flavours {
  lappend lef_files [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach master $macro_masters {
  lappend lef_files [file join $lef_dir $master.lef]
}
set cell_layouts {}
foreach flavour $vt_flavours {
  lappend cell_layouts [file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds]
}
set gds [file rootname $::env(FLOW_OUT)].gds
file delete $gds
exec klayout -zz -rd design_def=$final_def -rd gds_out=$gds \
  -rd lyt=[file join $platform_dir KLayout asap7.lyt] -rd lef_list=[join $lef_files] \
  -rd cell_gds=[join $cell_layouts] -rd abstract_cells=[join $macro_masters] -rd top_name=$design_top \
  -r [file join [file dirname [info script]] stream_gds.py] >@ stdout 2>@ stderr
if {![file exists $gds]} {
  error "final: the GDS merge wrote no $gds"
}

# PICTURE
set ::env(QT_QPA_PLATFORM) offscreen
set ::env(PICTURE_DEF) $final_def
set ::env(PICTURE_PNG) [file rootname $::env(FLOW_OUT)].png
exec openroad -no_init -exit [file join [file dirname [info script]] picture.tcl] >@ stdout 2>@ stderr
