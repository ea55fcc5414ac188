# Take the SRAM clock pins off the clock nets before the tree is built
# The tree builder puts macros on a tree of their own, which clocks them well before the flops
# that they talk to. The pins are hung on the register tree again in post_cts.tcl.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 940 "SRAM [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets"
