# Migration counts as a functional ECO on release 1.1's final layout
# The counters, their clear and the read path are added as a gate-level patch, placed in free sites by the
# registers that they tap while every start cell stays LOCKED, clocked by a leaf buffer of their own and
# stitched into one scan chain. Incremental global routing and detailed routing then connect them.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PAMPLONITA_FLOW_DIR)/layer_rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Names in the database escape their brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 920 "ECO: no instance $name"
  }
  return $inst
}

proc qn {flop} {
  return [[[instance $flop] findITerm QN] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added {}
proc wire {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc gate {master name pins} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster ${master}_ASAP7_75t_L] [db_name $name]]
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
  lappend ::added $cell
  return $cell
}

# Tapped registers, read at QN
set valid_n [qn {u_migrate_out.mig_out_valid$_SDFF_PN0_}]
set marker_n [qn {u_migrate_out.mig_out_data[200]$_SDFFCE_PN1P_}]
set write_even_n [qn {u_migrate_in.state_ce[0]$_SDFF_PN0_}]
set write_odd_n [qn {u_migrate_in.state_ce[1]$_SDFF_PN0_}]
set reset [qn {u_core_reset_sync.sync_out$_DFF_P_}]
set request_n [qn {u_regs.u_request_sync.sync_out$_DFF_P_}]
set acknowledge_n [qn {u_regs.access_acknowledge$_SDFFE_PP0P_}]
set ring_reset_n [qn {u_regs.u_ring_reset_sync.sync_out$_DFF_P_}]
set write_n [qn {u_ring_node.access_write$_SDFFE_PP1P_}]
for {set bit 0} {$bit < 7} {incr bit} {
  set address_n($bit) [qn "u_ring_node.access_address\[$bit\]\$_DFFE_PP_"]
}
set activity_n(0) [qn {u_sequencer.activity[0]$_SDFFE_PN0P_}]
set activity_n(1) [qn {u_sequencer.activity[1]$_SDFFE_PN0P_}]
for {set bit 1} {$bit < 4} {incr bit} {
  set state_n($bit) [qn "u_sequencer.state\[$bit\]\$_SDFFE_PN0P_"]
}
set start_cells [llength [$block getInsts]]

# Clock arrivals before the patch
# Both corners are loaded, so a pin's latest arrival is the SS one and its earliest the FF one. Placement
# estimates serve before and after alike, since only the change between them is judged.
proc clock_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}
set arrivals_before [clock_arrivals]

# Routing state of the start layout
# The fill leaves the rows, and global routing starts from the routed block before the first edit, so
# that it routes only the nets that the patch makes or changes.
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# Events
set marker [wire counts_marker]
gate INVx1 counts_marker_inv [list A $marker_n Y $marker]
set event(leave) [wire counts_leave_event]
set idle(leave) [wire counts_leave_idle]
gate NOR2x1 counts_leave_event_nor [list A $valid_n B $marker Y $event(leave)]
gate OR2x2 counts_leave_idle_or [list A $valid_n B $marker Y $idle(leave)]
set event(arrive) [wire counts_arrive_event]
set idle(arrive) [wire counts_arrive_idle]
gate NAND2x1 counts_arrive_event_nand [list A $write_even_n B $write_odd_n Y $event(arrive)]
gate AND2x2 counts_arrive_idle_and [list A $write_even_n B $write_odd_n Y $idle(arrive)]

# Access decode
# act is the regs handshake's act: request seen, not yet acknowledged, ring not in reset.
set act_nand [wire counts_act_n]
set act [wire counts_act]
gate NAND2x1 counts_act_nand [list A $acknowledge_n B $ring_reset_n Y $act_nand]
gate NOR2x1 counts_act_nor [list A $request_n B $act_nand Y $act]
set address_low [wire counts_address_low]
set address_high [wire counts_address_high]
set address [wire counts_address]
set address_odd [wire counts_address_odd]
gate NOR3x1 counts_address_low_nor [list A $address_n(1) B $address_n(2) C $address_n(3) Y $address_low]
gate AND3x1 counts_address_high_and [list A $address_n(4) B $address_n(5) C $address_n(6) Y $address_high]
gate AND2x2 counts_address_and [list A $address_low B $address_high Y $address]
gate INVx1 counts_address_odd_inv [list A $address_n(0) Y $address_odd]

# Fetch of either count
set fetch [wire counts_fetch]
set fetch_n(leave) [wire counts_fetch_leave_n]
set fetch_n(arrive) [wire counts_fetch_arrive_n]
gate AND3x1 counts_fetch_and [list A $act B $write_n C $address Y $fetch]
gate NAND2x1 counts_fetch_leave_nand [list A $fetch B $address_n(0) Y $fetch_n(leave)]
gate NAND2x1 counts_fetch_arrive_nand [list A $fetch B $address_odd Y $fetch_n(arrive)]

# Write of either count while idle and not clearing
set sweep [wire counts_sweep_n]
set unlocked [wire counts_unlocked]
set write [wire counts_write]
set store [wire counts_store]
gate NAND3x1 counts_sweep_nand [list A $state_n(1) B $state_n(2) C $state_n(3) Y $sweep]
gate AND3x1 counts_unlocked_and [list A $activity_n(0) B $activity_n(1) C $sweep Y $unlocked]
gate INVx1 counts_write_inv [list A $write_n Y $write]
gate AND4x1 counts_store_and [list A $act B $write C $address D $unlocked Y $store]
set clear(leave) [wire counts_leave_clear]
set clear(arrive) [wire counts_arrive_clear]
set kill(leave) [wire counts_leave_kill]
set kill(arrive) [wire counts_arrive_kill]
gate AND2x2 counts_leave_clear_and [list A $store B $address_n(0) Y $clear(leave)]
gate AND2x2 counts_arrive_clear_and [list A $store B $address_odd Y $clear(arrive)]
gate OR2x2 counts_leave_kill_or [list A $reset B $clear(leave) Y $kill(leave)]
gate OR2x2 counts_arrive_kill_or [list A $reset B $clear(arrive) Y $kill(arrive)]

# Counters
# Each flop keeps the count at D and gives its complement at QN. A carry into bit i is the event with
# every lower bit set, made as the event NOR a running OR of the lower complements.
set flops {}
foreach count {leave arrive} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set q($count,$bit) [wire "counts_${count}_q\[$bit\]"]
    set d($count,$bit) [wire "counts_${count}_d\[$bit\]"]
    set kind [expr {$bit == 0 ? "PN0" : "PP0"}]
    set flop [gate SDFHx1 "u_regs.${count}_count\[$bit\]\$_SDFF_${kind}_" [list D $d($count,$bit) QN $q($count,$bit)]]
    lappend flops $flop
  }

  set kept [wire counts_${count}_kept]
  set bit_zero [wire counts_${count}_bit_zero]
  gate NOR2x1 counts_${count}_kept_nor [list A $q($count,0) B $clear($count) Y $kept]
  gate XNOR2x1 counts_${count}_bit_zero_xnor [list A $event($count) B $kept Y $bit_zero]
  gate NOR2x1 counts_${count}_d_nor_0 [list A $reset B $bit_zero Y $d($count,0)]

  set lower $q($count,0)
  for {set bit 1} {$bit < 16} {incr bit} {
    set carry [wire "counts_${count}_carry\[$bit\]"]
    set sum_n [wire "counts_${count}_sum_n\[$bit\]"]
    gate NOR2x1 counts_${count}_carry_nor_$bit [list A $idle($count) B $lower Y $carry]
    gate XOR2x1 counts_${count}_sum_xor_$bit [list A $q($count,$bit) B $carry Y $sum_n]
    gate NOR2x1 counts_${count}_d_nor_$bit [list A $kill($count) B $sum_n Y $d($count,$bit)]
    if {$bit < 15} {
      set next [wire "counts_${count}_lower\[$bit\]"]
      gate OR2x2 counts_${count}_lower_or_$bit [list A $lower B $q($count,$bit) Y $next]
      set lower $next
    }
  }
}

# Read path
# Release 1.1's read multiplexer gives zero at 0x0E and 0x0F, so each read data bit ORs in the count
# that a fetch of those addresses selects, and the old logic stays as it is.
set read_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [instance "u_regs.access_read_data\[$bit\]\$_DFFE_PP_"]
  lappend read_flops $flop
  set old [[$flop findITerm D] getNet]
  set leave_bit [wire "counts_read_leave\[$bit\]"]
  set arrive_bit [wire "counts_read_arrive\[$bit\]"]
  set read [wire "counts_read\[$bit\]"]
  gate NOR2x1 counts_read_leave_nor_$bit [list A $fetch_n(leave) B $q(leave,$bit) Y $leave_bit]
  gate NOR2x1 counts_read_arrive_nor_$bit [list A $fetch_n(arrive) B $q(arrive,$bit) Y $arrive_bit]
  [$flop findITerm D] disconnect
  gate OR3x1 counts_read_or_$bit [list A $old B $leave_bit C $arrive_bit Y $read]
  [$flop findITerm D] connect $read
}

# Clock
# The counters get a leaf of their own, so no existing leaf gains a sink. Its buffer is hung on an upper
# net of ungated clk leaves, chosen below. A migrate_in entry's gated leaf clocks only when that entry is
# written, so counts would be lost there.
set scan_enable [[[lindex $read_flops 0] findITerm SE] getNet]
set counts_clock [wire clknet_leaf_counts_clk]
set clock_buffer [gate BUFx6f clkbuf_leaf_counts_clk [list Y $counts_clock]]
foreach flop $flops {
  [$flop findITerm CLK] connect $counts_clock
  [$flop findITerm SE] connect $scan_enable
}
foreach inst $added {
  $inst setSourceType NETLIST
}
utl::report "ECO: [llength $added] cells added to $start_cells"

# Placement
# Each cell starts by the registers that it taps or feeds, the counters by the read data registers, and
# the legaliser moves it to the nearest free sites while every start cell is LOCKED.
proc mean_point {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set home [mean_point $read_flops]
foreach inst $added {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set far [$other getInst]
      if {$far ne $inst && [lsearch -exact $added $far] < 0 && [$far isPlaced] && ![[$far getMaster] isBlock]} {
        lappend neighbours $far
      }
    }
  }
  lassign $home x y
  if {[llength $neighbours] && [string match counts_read_* [$inst getName]]} {
    lassign [mean_point $neighbours] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Migration channels
# The migration buses cross u_state_odd on M6 and land in the band east of it, so no cell of the patch
# may stand east of that macro's west edge.
set channel [[[$block findInst u_state_odd.u_macro] getBBox] xMin]
lassign $home home_x home_y
set farthest 0
foreach inst $added {
  lassign [centre $inst] x y
  if {$x >= $channel} {
    utl::error FLW 923 "ECO: [$inst getName] is placed in the migration channels at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  set distance [expr {hypot($x - $home_x, $y - $home_y) / 1000.0}]
  if {$distance > $farthest} {
    set farthest $distance
  }
}
utl::report [format "ECO: patch placed around (%.1f, %.1f) um, farthest cell %.1f um away" \
  [expr {$home_x / 1000.0}] [expr {$home_y / 1000.0}] $farthest]

# Counters' clock buffer at the centre of its flops
lassign [mean_point $flops] x y
$clock_buffer setLocation $x $y
foreach inst [concat $locked $added] {
  if {$inst ne $clock_buffer} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [concat $locked $added] {
  $inst setPlacementStatus PLACED
}
check_placement

# Ungated upper nets
# A candidate drives leaf buffers of clk leaves and reaches the clk port through buffers and inverters only.
proc ungated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      return [expr {$port ne "" && [$port getName] eq "clk"}]
    }
    if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

lassign [centre $clock_buffer] home_x home_y
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  if {![regexp {^clknet_leaf_[0-9]+_clk$} [[[$inst findITerm Y] getNet] getName]]} continue
  lassign [centre $inst] x y
  if {hypot($x - $home_x, $y - $home_y) > 40000} continue
  set upper [[$inst findITerm A] getNet]
  if {[lsearch -exact $candidates $upper] < 0 && [ungated $upper]} {
    lappend candidates $upper
  }
}

# Each candidate net and buffer size is timed with the buffer in place. The choice moves no existing sink
# by more than 1 ps, lands the counters within the arrivals of their neighbours at both corners, nearest
# the middle of that range, and gives their clock pins at most 60 ps at SS, sign-off's limit at TT.
set own_pins {}
foreach flop $flops {
  lappend own_pins "[string map {\\ {}} [$flop getName]]/CLK"
}
proc place_beside {inst nearest} {
  $inst setLocation {*}[centre $nearest]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend ::relocked $other
    }
  }
  detailed_placement
  foreach other $::relocked {
    $other setPlacementStatus PLACED
  }
  set ::relocked {}
  return $nearest
}

# The buffer stands beside the net's driver, as the tap buffers of the clock gates do, so that the upper
# net gains one input pin on almost no wire ahead of its other loads. Beside the leaf buffer nearest the
# counters it moved the net's sinks twice as much.
# Neighbours are the registers of ungated clk leaves within 20 um of the counters, the read data
# registers among them, which exchange data with the counters.
lassign [mean_point $flops] flops_x flops_y
set neighbours {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $flops $inst] >= 0} continue
  if {![regexp {^clknet_leaf_[0-9]+_clk$} [[[$inst findITerm CLK] getNet] getName]]} continue
  lassign [centre $inst] x y
  if {hypot($x - $flops_x, $y - $flops_y) <= 20000} {
    lappend neighbours "[string map {\\ {}} [$inst getName]]/CLK"
  }
}
utl::report "ECO: [llength $neighbours] neighbouring registers within 20 um of the counters"

set best ""
set relocked {}
foreach upper $candidates {
  set places [list [[$upper getFirstOutput] getInst]]
  set loads {}
  foreach iterm [$upper getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend loads [list [expr {hypot($x - $home_x, $y - $home_y)}] [$iterm getInst]]
    }
  }
  foreach load [lrange [lsort -real -index 0 $loads] 0 2] {
    lappend places [lindex $load 1]
  }
 foreach beside $places {
  set where [expr {$beside eq [lindex $places 0] ? "driver" : "leaf buffer"}]
  [$clock_buffer findITerm A] connect $upper
  foreach master {BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_L} {
    replace_cell clkbuf_leaf_counts_clk $master
    place_beside $clock_buffer $beside
    set arrivals [clock_arrivals]
    set moved 0.0
    set moved_pin ""
    dict for {pin before} $arrivals_before {
      foreach old $before new [dict get $arrivals $pin] {
        if {abs($new - $old) > $moved} {
          set moved [expr {abs($new - $old)}]
          set moved_pin $pin
        }
      }
    }
    set inside 1
    set offset 0.0
    foreach index {0 1} {
      set range {}
      foreach pin $neighbours {
        lappend range [lindex [dict get $arrivals $pin] $index]
      }
      set own {}
      foreach pin $own_pins {
        lappend own [lindex [dict get $arrivals $pin] $index]
      }
      set low [tcl::mathfunc::min {*}$range]
      set high [tcl::mathfunc::max {*}$range]
      if {[tcl::mathfunc::min {*}$own] < $low || [tcl::mathfunc::max {*}$own] > $high} {
        set inside 0
      }
      set offset [expr {max($offset, abs([tcl::mathfunc::max {*}$own] + [tcl::mathfunc::min {*}$own] - $low - $high) / 2)}]
    }
    set slew 0.0
    foreach pin $own_pins {
      set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    }
    utl::report [format "ECO: clock candidate %s beside its %s %s with %s, existing sinks moved %.2f ps (%s), counters %s their neighbours, %.1f ps off the middle, slew %.1f ps" \
      [$upper getName] $where [$beside getName] $master [expr {1000 * $moved}] $moved_pin [expr {$inside ? "within" : "outside"}] \
      [expr {1000 * $offset}] [expr {1000 * $slew}]]
    if {$moved <= 0.001 && $inside && $slew <= 0.060 && ($best eq "" || $offset < [lindex $best 0])} {
      set best [list $offset $upper $master [$clock_buffer getLocation]]
    }
  }
  [$clock_buffer findITerm A] disconnect
 }
}
if {$best eq ""} {
  utl::error FLW 924 "ECO: no ungated upper clk net takes the counters' leaf within 1 ps of its sinks, among its neighbours and within 60 ps of slew"
}
# Each size is legalised on its own, since the buffers differ in width.
lassign $best offset upper master place
[$clock_buffer findITerm A] connect $upper
replace_cell clkbuf_leaf_counts_clk $master
$clock_buffer setLocation {*}$place
foreach inst [$block getInsts] {
  if {$inst ne $clock_buffer && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend relocked $inst
  }
}
detailed_placement
foreach inst $relocked {
  $inst setPlacementStatus PLACED
}
set relocked {}
check_placement -verbose
if {[lrange [$clock_buffer getLocation] 0 1] ne [lrange $place 0 1]} {
  utl::error FLW 927 "ECO: the chosen leaf buffer moved when legalised again"
}
utl::report "ECO: counters' leaf buffer clkbuf_leaf_counts_clk ($master) on [$upper getName]"

# Counters around their buffer
# Placement estimates give a leaf almost no wire delay, so the slew judged above is the buffer's own. In
# run 22 the buffer stood at the west edge of the 10 um square that the flops had taken beside the read
# data registers: 57.7 ps was estimated at SS, and the routed leaf gave 73.3 ps at SS and 61.9 ps at TT,
# 15 and 21 ps of it between the buffer's output and its farthest flops. Once the buffer stands, the flops
# are legalised again around it, every other cell LOCKED, so that the leaf's wires stay short.
proc farthest_flop {} {
  lassign [centre $::clock_buffer] x y
  set far 0
  foreach flop $::flops {
    lassign [centre $flop] fx fy
    set far [expr {max($far, abs($fx - $x) + abs($fy - $y))}]
  }
  return [expr {$far / 1000.0}]
}
set spread_before [farthest_flop]
lassign [centre $clock_buffer] x y
foreach flop $flops {
  $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] [expr {$y - [[$flop getMaster] getHeight] / 2}]
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $flops $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend relocked $inst
  }
}
detailed_placement
foreach inst $relocked {
  $inst setPlacementStatus PLACED
}
set relocked {}
check_placement
foreach flop $flops {
  lassign [centre $flop] fx fy
  if {$fx >= $channel} {
    utl::error FLW 923 "ECO: [$flop getName] is placed in the migration channels at ([expr {$fx / 1000.0}], [expr {$fy / 1000.0}])"
  }
}
utl::report [format "ECO: counters legalised around their leaf buffer, farthest %.1f um away along the axes (%.1f um before)" \
  [farthest_flop] $spread_before]

# Touched part of the tree
set arrivals_after [clock_arrivals]
set moved 0.0
dict for {pin before} $arrivals_before {
  foreach old $before new [dict get $arrivals_after $pin] {
    set moved [expr {max($moved, abs($new - $old))}]
  }
}
utl::report [format "ECO: largest move of an existing clock sink %.2f ps" [expr {1000 * $moved}]]
if {$moved > 0.001} {
  utl::error FLW 928 "ECO: an existing clock sink moved by more than 1 ps"
}
foreach corner {SS FF} index {0 1} {
  set own {}
  foreach pin $own_pins {
    lappend own [lindex [dict get $arrivals_after $pin] $index]
  }
  set range {}
  foreach pin $neighbours {
    lappend range [lindex [dict get $arrivals_after $pin] $index]
  }
  utl::report [format "ECO: %s latency of the counters %.1f to %.1f ps, of their neighbours %.1f to %.1f ps" $corner \
    [expr {1000 * [tcl::mathfunc::min {*}$own]}] [expr {1000 * [tcl::mathfunc::max {*}$own]}] \
    [expr {1000 * [tcl::mathfunc::min {*}$range]}] [expr {1000 * [tcl::mathfunc::max {*}$range]}]]
  if {[tcl::mathfunc::min {*}$own] < [tcl::mathfunc::min {*}$range] || [tcl::mathfunc::max {*}$own] > [tcl::mathfunc::max {*}$range]} {
    utl::error FLW 933 "ECO: the counters' latency at $corner lies outside their neighbours'"
  }
}
set slew 0.0
foreach pin $own_pins {
  set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
}
utl::report [format "ECO: counters' clock pin slew at most %.1f ps (latest corner)" [expr {1000 * $slew}]]

# Scan chain
# The counters join the chain step between two flops of ungated clk leaves that lies nearest to them, in
# nearest-neighbour order from the step's first flop, so that every new shift step is short.
set chains {}
set chain ""
foreach line [split [read [open $::env(ECO_CHAINS_IN)]] "\n"] {
  if {[regexp {^chain (\d+) clock (\S+) flops (\d+) (.*)$} $line -> chain clock size rest]} {
    dict set chains $chain header [list $clock $rest]
    set chain_flops($chain) {}
  } elseif {[string trim $line] ne ""} {
    lappend chain_flops($chain) [string trim $line]
  }
}
# A step into the counters must come from a flop clocked no earlier than any counter, and the step out
# of them must go to one clocked no later, at SS and at FF, or the two new steps lose hold. In the third
# trial the nearest step began on a leaf 26 ps earlier at FF, and its hold came to +4.2 ps.
lassign [mean_point $flops] home_x home_y
foreach index {0 1} {
  set own {}
  foreach pin $own_pins {
    lappend own [lindex [dict get $arrivals_after $pin] $index]
  }
  set own_early($index) [tcl::mathfunc::min {*}$own]
  set own_late($index) [tcl::mathfunc::max {*}$own]
}
proc arrival_of {inst index} {
  return [lindex [dict get $::arrivals_after "[string map {\\ {}} [$inst getName]]/CLK"] $index]
}
set best ""
foreach chain [dict keys $chains] {
  lassign [dict get $chains $chain header] clock
  if {$clock ne "clk"} continue
  set members $chain_flops($chain)
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set cost 0
    set step [list [$block findInst [lindex $members $index]] [$block findInst [lindex $members [expr {$index + 1}]]]]
    foreach corner {0 1} {
      if {[arrival_of [lindex $step 0] $corner] < $own_late($corner) || [arrival_of [lindex $step 1] $corner] > $own_early($corner)} {
        set cost -1
      }
    }
    foreach inst $step {
      if {$cost < 0 || ![regexp {^clknet_leaf_[0-9]+_clk$} [[[$inst findITerm CLK] getNet] getName]]} {
        set cost -1
        break
      }
      lassign [centre $inst] x y
      set cost [expr {$cost + hypot($x - $home_x, $y - $home_y)}]
    }
    if {$cost >= 0 && ($best eq "" || $cost < [lindex $best 0])} {
      set best [list $cost $chain $index]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 929 "ECO: no step of a clk chain runs from a later to an earlier clock around the counters"
}
lassign $best cost chain index
set target_chain $chain
set members $chain_flops($chain)
set first [$block findInst [lindex $members $index]]
set last [$block findInst [lindex $members [expr {$index + 1}]]]
set order {}
set left $flops
set from $first
while {[llength $left]} {
  lassign [centre $from] x y
  set nearest ""
  foreach flop $left {
    lassign [centre $flop] fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$nearest eq "" || $distance < $near} {
      set nearest $flop
      set near $distance
    }
  }
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set from $nearest
}
set shift_in [[$last findITerm SI] getNet]
[$last findITerm SI] disconnect
foreach flop $order {
  [$flop findITerm SI] connect $shift_in
  set shift_in [[$flop findITerm QN] getNet]
}
[$last findITerm SI] connect $shift_in
set names {}
foreach flop $order {
  lappend names [$flop getName]
}
set chain_flops($chain) [linsert $members [expr {$index + 1}] {*}$names]
set file [open $::env(ECO_CHAINS_OUT) w]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain header] clock rest
  set members $chain_flops($chain)
  puts $file "chain $chain clock $clock flops [llength $members] $rest"
  foreach name $members {
    puts $file "  $name"
  }
}
close $file
utl::report [format "ECO: counters in chain %d between %s and %s, clocked at %.1f and %.1f ps at FF against %.1f to %.1f ps" \
  $target_chain [$first getName] [$last getName] [expr {1000 * [arrival_of $first 1]}] [expr {1000 * [arrival_of $last 1]}] \
  [expr {1000 * $own_early(1)}] [expr {1000 * $own_late(1)}]]

write_db $::env(ECO_PLACED)

# Port registers against the mean clock arrival at SS, as sign-off measures them
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match SDFH* [get_property $cell ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
  dict set registers [get_full_name $cell] [lindex [dict get $arrivals_after [get_full_name $pin]] 0]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
# Registers reached from an input port or reaching an output port through logic alone. Path ends of
# find_timing_paths crash this OpenROAD with both corners loaded, so the cones are walked in the database.
set port_registers {}
set seen {}
set queue {}
foreach port [$block getBTerms] {
  if {![regexp {^(fast_|slow_|pos_|mig_|scan_in|scan_out)} [$port getName]] || [$port getNet] eq "NULL"} continue
  lappend queue [list [$port getNet] [expr {[$port getIoType] eq "INPUT" ? "out" : "in"}]]
}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net way
  if {[dict exists $seen "[$net getName] $way"]} continue
  dict set seen "[$net getName] $way" 1
  set iterms {}
  if {$way eq "out"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend iterms $iterm
      }
    }
  } elseif {[$net getFirstOutput] ne "NULL"} {
    set iterms [list [$net getFirstOutput]]
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $registers $name]} {
        lappend port_registers $name
      }
      continue
    }
    if {[[$inst getMaster] isBlock]} continue
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
      if {($way eq "out" && [$other isOutputSignal]) || ($way eq "in" && [$other isInputSignal])} {
        lappend queue [list $next $way]
      }
    }
  }
}
set skew 0.0
foreach register [lsort -unique $port_registers] {
  set skew [expr {max($skew, abs([dict get $registers $register] - $mean))}]
}
utl::report [format "ECO: %d port registers, at most %.1f ps from the mean clock arrival at SS (placement estimate)" \
  [llength [lsort -unique $port_registers]] [expr {1000 * $skew}]]

# Routing
# The nets that the patch made, and those whose pins it changed, lose their wires. The router also rips
# up neighbours where it must, and the frozen check counts every net whose wires changed.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
lappend touched [[$last findITerm SI] getNet]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [llength $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/counters_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/counters_antennas.log

# Fill and supply
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
check_placement -verbose
if {![design_is_routed -verbose]} {
  utl::error FLW 926 "ECO: unrouted nets remain"
}
