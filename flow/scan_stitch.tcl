# Scan chains by location
# Eight chains on clk and one on ring_clk. The clk flops are cut into eight vertical strips of equal count,
# and each chain runs north up the west half of its strip and back south down the east half, between its
# ports on the south edge. The stages of a synchroniser stay together and in order, so that a first stage
# feeds only its second stage and no chain ends on it. SDFHx* has only QN, so every flop inverts the shift
# data; scan_chains.txt records each chain's order and whether its output is inverted.

set block [ord::get_db_block]
source $::env(PAMPLONITA_FLOW_DIR)/scan_common.tcl
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(HOLD_BUF_CELL)]
lassign {A Y} buffer_in buffer_out

proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 920 "Scan stitch: [$inst getName] has [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

# Flops by clock, with synchroniser stages grouped into one unit each
set units [dict create]
set in_group [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach inst $flops {
  if {![string match -nocase *sync* [$inst getName]]} continue
  foreach next [next_stage $inst] {
    if {[string match -nocase *sync* [$next getName]]} { dict set in_group $next $inst }
  }
}
foreach inst $flops {
  if {[dict exists $in_group $inst]} continue
  set group [list $inst]
  set stage $inst
  while {1} {
    set follower ""
    dict for {later earlier} $in_group {
      if {$earlier eq $stage} { set follower $later }
    }
    if {$follower eq ""} break
    lappend group $follower
    set stage $follower
  }
  dict lappend units [flop_clock $inst] [list {*}[centre $inst] $group]
}

if {[lsort [dict keys $units]] ne {clk ring_clk}} {
  utl::error FLW 921 "Scan stitch: flops on clocks [dict keys $units], expected clk and ring_clk"
}

proc stitch {chain clock members} {
  upvar 1 block block buffer_master buffer_master buffer_in buffer_in buffer_out buffer_out report report
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  # Input buffer next to the port, then each SI from the previous QN
  set source [odb::dbNet_create $block scan_chain${chain}_in]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm $buffer_in] connect [$in_port getNet]
  [$buffer findITerm $buffer_out] connect $source
  set flops {}
  foreach member $members {
    foreach flop [lindex $member 2] {
      [$flop findITerm SI] connect $source
      set source [[$flop findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$flop getName]_scan_out"]
        [$flop findITerm QN] connect $source
      }
      lappend flops [$flop getName]
    }
  }

  # The output was tied low in the RTL; its tie cell goes and a buffer drives it from the chain's end.
  set old [$out_port getNet]
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy $driver
    }
  }
  $out_port disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  set sink [odb::dbNet_create $block scan_chain${chain}_out]
  $out_port connect $sink
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm $buffer_in] connect $source
  [$buffer findITerm $buffer_out] connect $sink

  foreach {name port} [list scan_in_buffer_$chain $in_port scan_out_buffer_$chain $out_port] {
    set box [$port getBBox]
    set inst [$block findInst $name]
    $inst setLocation [$box xMin] [[$block getCoreArea] yMin]
    $inst setPlacementStatus PLACED
  }
  puts $report [format "chain %d clock %s flops %d output %s" $chain $clock [llength $flops] \
    [expr {[llength $flops] % 2 ? "inverted" : "true"}]]
  puts $report "  [join $flops "\n  "]"
  utl::report [format "Scan stitch: chain %d on %s, %d flops" $chain $clock [llength $flops]]
}

# The chain's last flop drives scan_out. We end each chain on the reset flop nearest its end, so that
# scan_out is known once reset has been held for a clock. An enable that wins over the reset (Yosys's
# $_SDFFCE_) does not count, and the flop must sit on the free clock, since a gate may stay shut in reset.
proc reset_unit {unit} {
  set group [lindex $unit 2]
  if {[llength $group] != 1} {
    return 0
  }
  set flop [lindex $group 0]
  set name [$flop getName]
  set free [expr {[llength [[[$flop findITerm CLK] getNet] getBTerms]] > 0}]
  return [expr {$free && ([string match {*$_SDFF_*} $name] || [string match {*$_SDFFE_*} $name])}]
}

proc end_on_reset {members} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {[reset_unit [lindex $members $index]]} {
      return [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
  }
  utl::error FLW 922 "Scan stitch: no flop with a synchronous reset to end a chain on"
}

# A strip with no reset flop to end on takes the one nearest its west or east end from the other strips.
proc lend_reset {strips} {
  for {set chain 0} {$chain < [llength $strips]} {incr chain} {
    set strip [lindex $strips $chain]
    set found 0
    foreach unit $strip {
      if {[reset_unit $unit]} {
        set found 1
        break
      }
    }
    if {$found} continue
    set west [lindex [lsort -integer -index 0 $strip] 0 0]
    set east [lindex [lsort -integer -index 0 $strip] end 0]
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
      utl::error FLW 923 "Scan stitch: no flop with a synchronous reset for chain $chain"
    }
    lassign $best other index
    set unit [lindex $strips $other $index]
    lset strips $other [lreplace [lindex $strips $other] $index $index]
    lset strips $chain [concat $strip [list $unit]]
    utl::report "Scan stitch: chain $chain takes [[lindex $unit 2 0] getName] from chain $other to end on"
  }
  return $strips
}

proc by_x {a b} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
proc by_y {a b} { return [expr {[lindex $a 1] - [lindex $b 1]}] }

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]

# Core chains 0 to 7
set core_units [lsort -command by_x [dict get $units clk]]
set count [llength $core_units]
set strips {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend strips [lrange $core_units [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
}
set strips [lend_reset $strips]
for {set chain 0} {$chain < 8} {incr chain} {
  set strip [lindex $strips $chain]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
  set down [lreverse [lsort -command by_y [lrange $strip $half end]]]
  stitch $chain clk [end_on_reset [concat $up $down]]
}

# Ring chain 8
set ring_units [lsort -command by_y [dict get $units ring_clk]]
stitch 8 ring_clk [end_on_reset $ring_units]

close $report

# Scan enable tree
# The functional SDC holds scan_en at 0, so the resizer sees no slew on it and would leave the net of
# some 7,000 SE pins unbuffered. We lift the case analysis for one repair_design, which builds the
# buffer tree, and then put it back.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
