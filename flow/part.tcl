# PART
# The 16 KB part's top, mccall_ifu_16k, holds the block as one instance,
# u_ifu, so every instance name of its netlist starts with that prefix. Its
# cache has a data and a tag macro per way and bank, and its tags are 64 words deep.
set design_top mccall_ifu
if {[info exists ::env(DESIGN_TOP)] && $::env(DESIGN_TOP) ne ""} {
  set design_top $::env(DESIGN_TOP)
}
switch -- $design_top {
  mccall_ifu {
    set cache_kb 8
    set instance_prefix ""
    set tag_master fakeram_32x46
  }
  mccall_ifu_16k {
    set cache_kb 16
    set instance_prefix u_ifu.
    set tag_master fakeram_64x22
  }
  default {
    error "part: no layout settings for the design '$design_top'"
  }
}

# MACROS
set macro_masters [list fakeram_256x128 $tag_master fakeram7_256x32 fakeregfile_64x64]
set macro_counts [dict create fakeram_256x128 [expr {$cache_kb / 4}] $tag_master [expr {$cache_kb / 4}] \
  fakeram7_256x32 2 fakeregfile_64x64 8]

# Power of each memory as the specification gives it, in W
set macro_power [dict create fakeram_256x128 5.0e-3 fakeregfile_64x64 2.5e-3 fakeram7_256x32 2.0e-3 $tag_master 1.0e-3]
