set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_IN)

# CONSTRAINTS
# The copy has no set_driving_cell lines. write_timing_model would count the
# clock port's driving cell into every arc, about 25 ps, which hides hold at the top.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The model frees scan_en and test_mode, so that it holds the functional and
# capture paths at once and the test ports get arcs. Both are static in use,
# so their arcs only add checks at the top.
unset_case_analysis [get_ports {scan_en test_mode}]

# PARASITICS
set spef [file join $::env(VIEW_DIR) ${design_top}_$::env(VIEW_CORNER).spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef -corner $::env(VIEW_CORNER) $spef

# TIMING MODEL
report_checks -path_delay min_max -digits 1
write_timing_model -corner $::env(VIEW_CORNER) -library_name ${design_top}_$::env(VIEW_CORNER) \
  -cell_name $design_top [file join $::env(VIEW_DIR) ${design_top}_$::env(VIEW_CORNER).lib]
