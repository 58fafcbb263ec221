# Slice clock tree

source $::env(FLOW_DIR_COMMON)/clock_tree.tcl

# The same file serves before and after the tree, which run in one session
if {![info exists ::sram_clocks]} {
  set ::sram_clocks [detach_sram_clocks]
} else {
  attach_sram_clocks $::sram_clocks
  buffer_sram_clocks $::sram_clocks
  repair_after_tree $::env(FLOW_DIR_BLOCK)/flow.sdc
}
