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

# The port delays go first, because a second set_input_delay keeps the first reference register instead of
# the one nearest the new mean.
proc update_clock_timing {} {
  set ::clock_tree_built 1
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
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

# Long tree wires
# The builder can leave a branch buffer driving leaf buffers more than 100 um away, which gave 159 ps
# edges at SS in run 08 against the SDC's 120 ps. Leaf buffers more than 40 um from their driver get a
# buffer at their centre, one for each group within 25 um of the group's first. The upper levels are
# left alone, since a buffer there would delay a whole branch.
set long_wire_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set source [driver $net]
  if {$source eq "" || ![string match clkbuf* [[$source getInst] getName]]} continue
  lassign [$source getAvgXY] found source_x source_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match clkbuf_leaf* [[$iterm getInst] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {(abs($x - $source_x) + abs($y - $source_y)) / double($::dbu) > 40.0} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {(abs($x - $first_x) + abs($y - $first_y)) / double($::dbu) <= 25.0} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      lassign $entry iterm x y
      lappend pins [get_pins [pin_name $iterm]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell $::env(CLOCK_WIRE_BUFFER) -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]] \
      -buffer_name clkbuf_wire_$long_wire_buffers -net_name clknet_wire_$long_wire_buffers
    set wire_net [[lindex $group 0 0] getNet]
    $wire_net setSigType CLOCK
    utl::report "Clock tree: [$net getName] gets [[[driver $wire_net] getInst] getName] for $count loads"
    incr long_wire_buffers
  }
}
if {$long_wire_buffers} {
  detailed_placement
}

# Root of the register tree
set root_buffer [[lindex [[$block findNet clk] getITerms] 0] getInst]
set trunk [[$root_buffer findITerm Y] getNet]
set nets [tree_nets $trunk]
set ungated [register_pins $trunk]

# Registers left on a branch net
# Now and then the builder leaves a register on a net that also drives leaf buffers, a level early and at
# the end of a long wire (70 ps early at SS and 69 ps of slew at TT in run 08). Each is moved to the
# leaf net that lands it nearest the registers' mean.
set leaf_nets {}
set strays {}
foreach net $nets {
  set branch 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      # The builder's dummy loads drive nothing
      if {[[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
        set branch 1
      }
    } elseif {[string match SDFH* $master]} {
      lappend registers $iterm
    }
  }
  if {$branch} {
    lappend strays {*}$registers
  } else {
    lappend leaf_nets $net
  }
}
update_clock_timing
set register_mean [mean_arrival $ungated]
foreach iterm $strays {
  $iterm disconnect
  hang $iterm $register_mean $leaf_nets
  utl::report "Clock tree: [pin_name $iterm] moved from a branch net to [[$iterm getNet] getName]"
}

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
# Gates and SRAM buffers hung straight on upper nets loaded them with long wires, so in run 11 the west
# half of the tree was about 30 ps late at its level-2 buffers and the gated branches 30 to 50 ps after
# the ungated registers. A gate that needs more delay than the root gives is fed instead by a buffer of its
# own, placed beside the driver of its tap net, so the tap sees one pin. Each buffer then moves to the net
# that brings its registers to the ungated mean, and the move no longer shifts the rest of the tree.
set ::tap_master [[ord::get_db] findMaster $::env(CLOCK_WIRE_BUFFER)]
set ::tap_index 0
proc tap_buffer {} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::tap_master clkbuf_tap_$::tap_index]
  set net [odb::dbNet_create $block clknet_tap_$::tap_index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  incr ::tap_index
  return $buffer
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc distance {net x y} {
  lassign [[driver $net] getAvgXY] found source_x source_y
  return [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($::dbu)}]
}

# Tap net for a buffer whose branch takes delay from its input, plus 0.5 ps a micron of its own wire
# The wire term keeps a tap across the block from being chosen for its arrival alone.
proc tap_net {delay x y target nets} {
  set best ""
  set best_error 1e30
  foreach net $nets {
    set error [expr {abs([arrival [driver $net]] + $delay + 0.5 * [distance $net $x $y] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

proc move_tap {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [[driver $net] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set upper_nets {}
foreach net $nets {
  if {[lsearch -exact $leaf_nets $net] < 0} {
    lappend upper_nets $net
  }
}
set root_arrival [arrival [driver $trunk]]
set gate_buffers {}
foreach gate $::clock_gates {
  set clock_pin [$gate findITerm CLK]
  set needed [expr {$register_mean - [dict get $branch_delay $gate]}]
  if {$needed < $root_arrival + 20.0} {
    $clock_pin connect $trunk
    continue
  }
  set buffer [tap_buffer]
  $clock_pin connect [[$buffer findITerm Y] getNet]
  dict set gate_buffers $gate $buffer
  lassign [$clock_pin getAvgXY] found x y
  move_tap $buffer [tap_net [expr {[dict get $branch_delay $gate] + 35.0}] $x $y $register_mean $upper_nets]
}
detailed_placement

# Three passes, and each buffer keeps the tap that came nearest
# Taps come only at the arrivals of the tree's levels, so a branch can swing between two of them.
set history {}
for {set pass 1} {$pass <= 3} {incr pass} {
  update_clock_timing
  set register_mean [mean_arrival $ungated]
  foreach gate [dict keys $gate_buffers] {
    set buffer [dict get $gate_buffers $gate]
    set input [$buffer findITerm A]
    set branch [mean_arrival [register_pins [[$gate findITerm GCLK] getNet]]]
    dict lappend history $gate [list [$input getNet] [expr {$branch - $register_mean}]]
    if {$pass < 3} {
      lassign [[$gate findITerm CLK] getAvgXY] found x y
      set delay [expr {$branch - [arrival $input] - 0.5 * [distance [$input getNet] $x $y]}]
      move_tap $buffer [tap_net $delay $x $y $register_mean $upper_nets]
    }
  }
  if {$pass < 3} {
    detailed_placement
  }
}
foreach gate [dict keys $gate_buffers] {
  set nearest [lindex [lsort -real -index 1 [lmap entry [dict get $history $gate] {
    list [lindex $entry 0] [expr {abs([lindex $entry 1])}]
  }]] 0 0]
  move_tap [dict get $gate_buffers $gate] $nearest
}

# Long tap wires
# A tap beside a driver across the block left 97 um of wire into the u_acc_slow gate and a 128 ps edge at
# global route. A tap buffer more than 60 um from its gate goes halfway along instead.
foreach gate [dict keys $gate_buffers] {
  set buffer [dict get $gate_buffers $gate]
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
  if {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($::dbu) > 60.0} {
    $buffer setLocation [expr {($x + $buffer_x) / 2}] [expr {($y + $buffer_y) / 2}]
    utl::report "Clock tree: [$buffer getName] moved halfway to [$gate getName]"
  }
}
detailed_placement
update_clock_timing
set register_mean [mean_arrival $ungated]
utl::report [format "Clock tree: ungated registers at %.0f ps" $register_mean]
foreach gate $::clock_gates {
  set branch [mean_arrival [register_pins [[$gate findITerm GCLK] getNet]]]
  set tap [[[$gate findITerm CLK] getNet] getName]
  if {[dict exists $gate_buffers $gate]} {
    set tap [[[[dict get $gate_buffers $gate] findITerm A] getNet] getName]
  }
  utl::report [format "Clock tree: %s registers at %.0f ps, tap %s" [$gate getName] $branch $tap]
}

# SRAM clock pins, each behind a buffer of its own
# Hung straight on a register leaf, a register file's clock pin (25 fF) got a 220 ps slew and a clock about
# 90 ps after its registers, which the read path into the sum register could not afford (run 05, global
# route). Each pin gets a buffer beside it, and the buffers of one macro share a tap buffer, placed and
# moved as a gate's. The register files are clocked 30 ps ahead of the ungated registers, since their write
# side had about 190 ps to spare, and the state SRAMs on the registers' mean. Two buffers are taken as 60 ps
# for the first tap.
set sram_buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set macro_taps {}
set index 0
foreach iterm $::sram_clock_pins {
  set macro [$iterm getInst]
  if {![dict exists $macro_taps $macro]} {
    dict set macro_taps $macro [list [tap_buffer] {}]
  }
  lassign [dict get $macro_taps $macro] feed pins
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  [$buffer findITerm A] connect [[$feed findITerm Y] getNet]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set macro_taps $macro [list $feed [concat $pins [list $iterm]]]
  incr index
}
proc macro_target {macro mean} {
  return [expr {$mean - ([[$macro getMaster] getName] eq "fakeregfile_128x64" ? 30 : 0)}]
}
proc macro_error {pins target} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $pins] - $target}]
}
dict for {macro entry} $macro_taps {
  lassign $entry feed pins
  lassign [[lindex $pins 0] getAvgXY] found x y
  move_tap $feed [tap_net 60.0 $x $y [macro_target $macro $register_mean] $upper_nets]
}
detailed_placement
set history {}
for {set pass 1} {$pass <= 3} {incr pass} {
  update_clock_timing
  set register_mean [mean_arrival $ungated]
  dict for {macro entry} $macro_taps {
    lassign $entry feed pins
    set input [$feed findITerm A]
    set target [macro_target $macro $register_mean]
    set error [macro_error $pins $target]
    dict lappend history $macro [list [$input getNet] $error]
    if {$pass < 3} {
      lassign [[lindex $pins 0] getAvgXY] found x y
      set delay [expr {$error + $target - [arrival $input] - 0.5 * [distance [$input getNet] $x $y]}]
      move_tap $feed [tap_net $delay $x $y $target $upper_nets]
    }
  }
  if {$pass < 3} {
    detailed_placement
  }
}
dict for {macro entry} $macro_taps {
  set nearest [lindex [lsort -real -index 1 [lmap item [dict get $history $macro] {
    list [lindex $item 0] [expr {abs([lindex $item 1])}]
  }]] 0 0]
  move_tap [lindex $entry 0] $nearest
}
detailed_placement
update_clock_timing
set register_mean [mean_arrival $ungated]
dict for {macro entry} $macro_taps {
  foreach iterm [lindex $entry 1] {
    set pin [get_pins [pin_name $iterm]]
    utl::report [format "Clock tree: %s at %.0f ps for %.0f, slew %.0f ps" [pin_name $iterm] \
      [get_property $pin arrival_max_rise] [macro_target $macro $register_mean] [get_property $pin slew_max]]
  }
}

# Spare flops onto their nearest ungated leaf
# The builder clusters sinks by place and count, and in the trial it hung three spare flops on leaves 22 to
# 41 um away. Each goes to the nearest leaf buffer of the register tree that also clocks functional flops.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach net $leaf_nets {
    set functional 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] && \
          ![string match spare_* [[$iterm getInst] getName]]} {
        set functional 1
        break
      }
    }
    if {!$functional} continue
    set distance [distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne "" && $best ne [$clock_pin getNet]} {
    set from [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect $best
    utl::report [format "Clock tree: %s moved from %s to %s, %.1f um from its buffer" [$inst getName] $from \
      [$best getName] $best_distance]
  }
}
update_clock_timing

source $::env(PAMPLONITA_FLOW_DIR)/scan_restitch.tcl

# Timing repair
# Port budgets count from the tree's mean arrival, so repair follows the last reading of the SDC above.
source $::env(PAMPLONITA_FLOW_DIR)/hold_repair.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
