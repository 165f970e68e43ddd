# Before the clock tree (PRE_CTS_TCL)
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so their clock pins are taken off the net here
# and hung on the register tree afterwards.

if {[info exists ::env(ICG_MAX_SINKS)]} {
  source $::env(PROJECT)/flow/icg_split.tcl
}

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clock_pins [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5
utl::info FLW 130 "CTS: [dict size $::sram_clock_pins] SRAM clock pins set aside."
