# Scan chains by clock leaf
# The chains stitched at global placement run by location, so most SI pins are fed from a flop on another
# leaf buffer and hold repair put a buffer on nearly every one. Once the tree is built, each chain is
# stitched again: the clk flops are cut into eight strips as before, and each strip walks its leaves from
# the latest clock arrival to the earliest, one leaf's flops in placement order before the next. Data then
# moves from a later clock to an earlier one at every leaf-to-leaf step, except between leaves whose
# arrivals differ by less than one bin, which a same-leaf step's own hold slack covers.

set block [ord::get_db_block]
source $::env(PAMPLONITA_FLOW_DIR)/scan_common.tcl
set dbu [$block getDbUnitsPerMicron]
set ::scan_arrival_bin 8.0

proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 930 "Scan restitch: [$inst getName] has [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gate above a flop, or "" for a flop on the free clock
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set source [output_driver $net]
    if {$source eq ""} {
      return ""
    }
    set driver [$source getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      utl::error FLW 931 "Scan restitch: clock of [$inst getName] driven by $master"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Units: a flop, or a synchroniser's stages in order
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set in_group [dict create]
foreach inst $flops {
  if {![string match -nocase *sync* [$inst getName]]} continue
  foreach next [next_stage $inst] {
    if {[string match -nocase *sync* [$next getName]]} {
      dict set in_group $next $inst
    }
  }
}
set follower [dict create]
dict for {later earlier} $in_group {
  dict set follower $earlier $later
}

# Each unit: x, y, leaf net, arrival, gate, flops
set units [dict create]
foreach inst $flops {
  if {[dict exists $in_group $inst]} continue
  set group [list $inst]
  set stage $inst
  while {[dict exists $follower $stage]} {
    set stage [dict get $follower $stage]
    lappend group $stage
  }
  set pin [get_pins [$inst getName]/CLK]
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  dict lappend units [flop_clock $inst] [list {*}[centre $inst] [[$inst findITerm CLK] getNet] $arrival \
    [clock_gate $inst] $group]
}

# Leaves of one strip, latest arrival first, each walked from the end nearest the previous flop
proc order_strip {strip} {
  set leaves [dict create]
  foreach unit $strip {
    dict lappend leaves [lindex $unit 2] $unit
  }
  set latest -1e30
  set entries {}
  dict for {leaf members} $leaves {
    set sum_y 0.0
    set sum_arrival 0.0
    foreach unit $members {
      set sum_y [expr {$sum_y + [lindex $unit 1]}]
      set sum_arrival [expr {$sum_arrival + [lindex $unit 3]}]
    }
    set arrival [expr {$sum_arrival / [llength $members]}]
    set latest [expr {max($latest, $arrival)}]
    lappend entries [list $arrival [expr {$sum_y / [llength $members]}] $members]
  }

  # Leaves binned by arrival, bins latest first, each bin walked north or south in turn
  set bins [dict create]
  foreach entry $entries {
    dict lappend bins [expr {int(($latest - [lindex $entry 0]) / $::scan_arrival_bin)}] $entry
  }
  set ordered {}
  set north 1
  set x 0
  set y 0
  foreach bin [lsort -integer [dict keys $bins]] {
    set walk [lsort -real -index 1 [dict get $bins $bin]]
    if {!$north} {
      set walk [lreverse $walk]
    }
    set north [expr {!$north}]
    foreach entry $walk {
      set rest [lindex $entry 2]
      while {[llength $rest]} {
        set best 0
        set best_distance 1e30
        for {set index 0} {$index < [llength $rest]} {incr index} {
          lassign [lindex $rest $index] unit_x unit_y
          set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        set unit [lindex $rest $best]
        set rest [lreplace $rest $best $best]
        lappend ordered $unit
        lassign $unit x y
      }
    }
  }
  return $ordered
}

# Chain ends
# The first flop of a chain captures from scan_in and the last launches to scan_out, so both are port
# registers, which sign-off holds to 5% of the period from the mean clock arrival. Walked latest leaf
# first, a chain would start on its latest flop and end on its earliest, so the first and last units are
# taken out of the walk and chosen apart. The first is the unit nearest the chain's scan_in port among those
# within scan_first_window of the mean arrival (the nearest the mean if none is), so that the net from the
# port is short: the global route estimate overstated the long one (runs 11 and 18), and hold repair then
# left too little on it. The last is the reset flop nearest the mean. It must be on the free clock, since a
# gate may stay shut in reset, and its reset must win over any enable (Yosys's $_SDFF_ and $_SDFFE_, not
# $_SDFFCE_), so that scan_out is known once reset has been held for a clock.
set ::scan_first_window 10.0

proc nearest_mean {members mean {reset 0}} {
  set best -1
  set best_offset 1e30
  for {set index 0} {$index < [llength $members]} {incr index} {
    set unit [lindex $members $index]
    if {$reset} {
      set group [lindex $unit 5]
      if {[llength $group] != 1 || [lindex $unit 4] ne ""} continue
      set name [[lindex $group 0] getName]
      if {![string match {*$_SDFF_*} $name] && ![string match {*$_SDFFE_*} $name]} continue
    }
    set offset [expr {abs([lindex $unit 3] - $mean)}]
    if {$offset < $best_offset} {
      set best $index
      set best_offset $offset
    }
  }
  return $best
}

proc reset_unit {unit} {
  set group [lindex $unit 5]
  if {[llength $group] != 1 || [lindex $unit 4] ne ""} {
    return 0
  }
  set name [[lindex $group 0] getName]
  return [expr {[string match {*$_SDFF_*} $name] || [string match {*$_SDFFE_*} $name]}]
}

# A strip with no reset flop to end on takes the one nearest its west or east end from a strip with two
# or more.
proc lend_reset {strips} {
  for {set chain 0} {$chain < [llength $strips]} {incr chain} {
    set strip [lindex $strips $chain]
    set found 0
    foreach unit $strip {
      incr found [reset_unit $unit]
    }
    if {$found} continue
    set xs [lsort -integer [lmap unit $strip {lindex $unit 0}]]
    set west [lindex $xs 0]
    set east [lindex $xs end]
    set best ""
    set best_distance 1e30
    for {set other 0} {$other < [llength $strips]} {incr other} {
      if {$other == $chain} continue
      set members [lindex $strips $other]
      set resets 0
      foreach unit $members {
        incr resets [reset_unit $unit]
      }
      if {$resets < 2} continue
      for {set index 0} {$index < [llength $members]} {incr index} {
        set unit [lindex $members $index]
        if {![reset_unit $unit]} continue
        set x [lindex $unit 0]
        set distance [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0)}]
        if {$distance < $best_distance} {
          set best [list $other $index]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 933 "Scan restitch: no flop with a synchronous reset for chain $chain"
    }
    lassign $best other index
    set unit [lindex $strips $other $index]
    lset strips $other [lreplace [lindex $strips $other] $index $index]
    lset strips $chain [concat $strip [list $unit]]
    utl::report "Scan restitch: chain $chain takes [[lindex $unit 5 0] getName] from chain $other to end on"
  }
  return $strips
}

proc nearest_port {members mean port} {
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best [nearest_mean $members $mean]
  set window [expr {max($::scan_first_window, abs([lindex $members $best 3] - $mean))}]
  set best_distance 1e30
  for {set index 0} {$index < [llength $members]} {incr index} {
    set unit [lindex $members $index]
    if {abs([lindex $unit 3] - $mean) > $window} continue
    set distance [expr {abs([lindex $unit 0] - $port_x) + abs([lindex $unit 1] - $port_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

proc chain_ends {members mean port} {
  set first [nearest_port $members $mean $port]
  set unit [lindex $members $first]
  set box [$port getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::report [format "Scan restitch: %s starts at %s, %.1f um from the port, %+.1f ps from the mean arrival" \
    [$port getName] [[lindex $unit 5 0] getName] \
    [expr {double(abs([lindex $unit 0] - ([$box xMin] + [$box xMax]) / 2) + abs([lindex $unit 1] - ([$box yMin] + [$box yMax]) / 2)) / $dbu}] \
    [expr {[lindex $unit 3] - $mean}]]
  set members [concat [list $unit] [lreplace $members $first $first]]
  set last [nearest_mean [lrange $members 1 end] $mean 1]
  if {$last < 0} {
    utl::error FLW 932 "Scan restitch: no flop with a synchronous reset to end a chain on"
  }
  incr last
  return [concat [lreplace $members $last $last] [list [lindex $members $last]]]
}

proc mean_of {units} {
  set sum 0.0
  foreach unit $units {
    set sum [expr {$sum + [lindex $unit 3]}]
  }
  return [expr {$sum / [llength $units]}]
}

proc restitch {chain clock members} {
  upvar 1 block block report report crossings crossings
  set source [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set names {}
  set previous ""
  foreach unit $members {
    if {$previous ne ""} {
      if {[lindex $unit 2] ne [lindex $previous 2]} {
        dict incr crossings leaf
        if {[lindex $unit 3] > [lindex $previous 3] + 1.0} {
          dict incr crossings later
        }
      }
      if {[lindex $unit 4] ne [lindex $previous 4]} {
        dict incr crossings gate
      }
    }
    set previous $unit
    foreach flop [lindex $unit 5] {
      set pin [$flop findITerm SI]
      $pin disconnect
      $pin connect $source
      set source [[$flop findITerm QN] getNet]
      lappend names [$flop getName]
    }
  }
  set pin [[$block findInst scan_out_buffer_$chain] findITerm A]
  $pin disconnect
  $pin connect $source
  puts $report [format "chain %d clock %s flops %d output %s" $chain $clock [llength $names] \
    [expr {[llength $names] % 2 ? "inverted" : "true"}]]
  puts $report "  [join $names "\n  "]"
  utl::report [format "Scan restitch: chain %d on %s, %d flops" $chain $clock [llength $names]]
}

# Strips by leaf, so that a leaf is split only where a strip ends
proc leaf_order {units} {
  set sums [dict create]
  foreach unit $units {
    dict lappend sums [lindex $unit 2] [lindex $unit 0]
  }
  set keyed {}
  foreach unit $units {
    set xs [dict get $sums [lindex $unit 2]]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [lindex $unit 0] $unit]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

# The placed chains stay on record for the floorplan check of the placed database
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_placed.txt
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set crossings [dict create leaf 0 later 0 gate 0]

# Core chains 0 to 7, in strips of equal count
set core_units [leaf_order [dict get $units clk]]
set core_mean [mean_of $core_units]
set count [llength $core_units]
set strips {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend strips [lrange $core_units [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
}
set strips [lend_reset $strips]
for {set chain 0} {$chain < 8} {incr chain} {
  set strip [lindex $strips $chain]
  restitch $chain clk [chain_ends [order_strip $strip] $core_mean [$block findBTerm "scan_in\[$chain\]"]]
}

# Ring chain 8
restitch 8 ring_clk [chain_ends [order_strip [dict get $units ring_clk]] [mean_of [dict get $units ring_clk]] \
  [$block findBTerm "scan_in\[8\]"]]
close $report
utl::report [format "Scan restitch: %d leaf-to-leaf steps, %d of them to a later leaf, %d across clock gates" \
  [dict get $crossings leaf] [dict get $crossings later] [dict get $crossings gate]]
estimate_parasitics -placement
