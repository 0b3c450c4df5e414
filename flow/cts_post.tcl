# SRAM clock pins onto the register tree
# Each pin goes to the leaf net, below the net it came from, whose driver is nearest to it.

set block [ord::get_db_block]

# Nets below this one, through the tree's buffers and inverters, that drive register clock pins
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$out getNet]]
      }
    } elseif {[string match SDFH* [$master getName]]} {
      incr registers
    }
  }
  if {$registers} { lappend leaves $net }
  return $leaves
}

foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [leaf_nets $root] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { set best $root }
  $iterm connect $best
}
utl::report "Clock tree: [llength $::sram_clock_pins] SRAM clock pins put on register leaves"

# Constraints with the built tree
# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
source $::env(PAMPLONITA_SDC)
estimate_parasitics -placement

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
