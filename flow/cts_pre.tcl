# SRAM clock pins off the tree
# Left on, the tree builder gives the macros a tree of their own that arrives well before the registers'.
# The pins are taken off here and put on the nearest leaf of the register tree in cts_post.tcl.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} continue
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::report "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off before the tree is built"

# Clock wires are estimated on M5, where the tree runs, rather than at the platform's average.
set_wire_rc -clock -layer M5
