# Before the tree: the register files leave the clock net, so that the tree builder
# does not give them a macro tree of their own, clocked apart from the flops; they
# are hung on the register tree afterwards (cts_post.tcl)
set block [ord::get_db_block]

# the platform estimates clock wires at 51 ohm/um; the tree runs on M5 and up (19 ohm/um)
set_wire_rc -clock -layer M5

set ::mfp_sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(MFP_MACRO_MASTER) } {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 960 "[$inst getName]/$pin has no clock net before the tree."
    }
    lappend ::mfp_sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
if { [llength $::mfp_sram_clock_pins] != 12 } {
  utl::error FLW 961 "Expected 12 register-file clock pins, found [llength $::mfp_sram_clock_pins]."
}
utl::info FLW 962 "Took [llength $::mfp_sram_clock_pins] register-file clock pins off the clock net for the tree."
