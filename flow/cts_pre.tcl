# Clock tree, before it is built

set block [ord::get_db_block]

# SRAM clock pins off the tree
# Left on, the tree builder gives the macros a tree of their own. cts_post.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} continue
    $iterm disconnect
    lappend ::sram_clock_pins $iterm
  }
}
utl::report "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off"

# Clock gates at the centre of their registers, and off the root
# The tree builder treats a clock gate as a macro, hangs the gates on a sparse tree of their own and delays
# every ungated register by about 200 ps to match it. Each gated branch is built alone here instead, and
# cts_post.tcl hangs its gate where the branch lands on the registers' mean arrival.
set ::clock_gates {}
set gated_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  [$inst findITerm CLK] disconnect
  lappend ::clock_gates $inst
  lappend gated_nets [$gated_net getName]
}
detailed_placement
utl::report "Clock tree: [llength $::clock_gates] clock gates placed at their registers"

# Tree per net
# With -clk_nets the builder makes one tree for each listed net and adds no delay to balance them.
# Leaf clusters of at most 20 um and a buffer every 40 um keep the tree's edges within the SDC's clock
# transition. The stock 50 um clusters left leaf buffers 50 to 80 um from their driver, with 213 ps edges at SS,
# and with 30 um clusters one leaf routed partly on M2 gave three register clock pins 72 ps at TT (run 14).
# A leaf cluster of 20 um carries at most 30 clock pins, which BUFx6f drives within the SDC's edge. The
# builder's own pick, BUFx12f, has twice its input capacitance and internal energy, and its 373 instances drew
# 1.27 mW of internal power in run 15. BUFx4 left a register clock pin at 72 ps at TT (runs, run 17).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_max_diameter 20 -distance_between_buffers 40 -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
  -clk_nets [join [concat clk ring_clk $gated_nets]]]

# Clock wires are estimated on M5, where the tree runs, rather than at the platform's average.
set_wire_rc -clock -layer M5
