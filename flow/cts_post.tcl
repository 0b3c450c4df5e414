# Clock gates and SRAM clock pins onto the built clock tree

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# Nets of the tree below a net, through buffers and inverters
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend nets {*}[tree_nets $out]
    }
  }
  return $nets
}

# Register clock pins below a net
proc register_pins {net} {
  set pins {}
  foreach below [tree_nets $net] {
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins "[[$iterm getInst] getName]/CLK"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc update_clock_timing {} {
  set ::clock_tree_built 1
  source $::env(PAMPLONITA_SDC)
  estimate_parasitics -placement
}

# Hang a clock gate on the tree net that brings its registers nearest the target arrival
# Wire is counted at 0.2 ps a micron, and a further 0.25 ps a micron keeps the choice local, because an
# unbuffered long wire to a gate costs far more than the estimate.
proc hang {iterm target nets} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_cost 1e30
  foreach net $nets {
    set source [driver $net]
    lassign [$source getAvgXY] found source_x source_y
    set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($::dbu)}]
    set arrival [expr {[get_property [get_pins [pin_name $source]] arrival_max_rise] + 0.2 * $distance}]
    set cost [expr {abs($target - $arrival) + 0.25 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  $iterm connect $best
}

# Root of the register tree
set root_buffer [[lindex [[$block findNet clk] getITerms] 0] getInst]
set trunk [[$root_buffer findITerm Y] getNet]
set nets [tree_nets $trunk]
set ungated [register_pins $trunk]

# Each gated branch, first measured from its gate's clock pin with the gate on the root
foreach gate $::clock_gates {
  [$gate findITerm CLK] connect $trunk
}
update_clock_timing
set register_mean [mean_arrival $ungated]
foreach gate $::clock_gates {
  set branch [mean_arrival [register_pins [[$gate findITerm GCLK] getNet]]]
  dict set branch_delay $gate [expr {$branch - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
  [$gate findITerm CLK] disconnect
}

# Clock gates onto the tree
# The gates load the root while they are measured, so each branch is measured again once hung, and hung a
# second time.
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach gate $::clock_gates {
    hang [$gate findITerm CLK] [expr {$register_mean - [dict get $branch_delay $gate]}] $nets
  }
  update_clock_timing
  set register_mean [mean_arrival $ungated]
  utl::report [format "Clock tree: pass %d, ungated registers at %.0f ps" $pass $register_mean]
  foreach gate $::clock_gates {
    set branch [mean_arrival [register_pins [[$gate findITerm GCLK] getNet]]]
    utl::report [format "Clock tree: %s registers at %.0f ps" [$gate getName] $branch]
    dict set branch_delay $gate [expr {$branch - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
    if {$pass < 2} {
      [$gate findITerm CLK] disconnect
    }
  }
}

# SRAM clock pins onto the nearest register leaf
set leaves {}
foreach net $nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      break
    }
  }
}
foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [[driver $leaf] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
}
utl::report "Clock tree: [llength $::sram_clock_pins] SRAM clock pins put on register leaves"

detailed_placement
update_clock_timing

# Timing repair
# Port budgets count from the tree's mean arrival, so repair follows the last reading of the SDC above.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
