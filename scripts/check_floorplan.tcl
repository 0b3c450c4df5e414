# Holds a placed database and the flow's settings to the floorplan and scan targets.
# openroad -no_init -exit scripts/check_floorplan.tcl, with ODB, CONFIG and CHAINS in the environment.

set passed 0
set failed 0
proc verdict {ok what} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass: $what"
  } else {
    incr failed
    puts "FAIL: $what"
  }
}

# The specification's floorplan targets
set spec_utilisation 56.0
set spec_aspect 1.3
set spec_die "0 0 183.924 141.48"
set spec_top_signal_layer M7

# Flow settings
set settings [dict create]
set file [open $::env(CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} { return "" }
  return [dict get $settings $key]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / $::dbu}] }

# Utilisation
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilisation - $spec_utilisation) <= 4.0}] \
  [format "placed utilisation %.1f%% (cells, taps and macros over the core) within 4 points of %.0f%%" $utilisation $spec_utilisation]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - $spec_aspect) <= 0.01 * $spec_aspect}] [format "die is %.3f x %.3f um, %.3f:1 wide" [um [$die dx]] [um [$die dy]] $aspect]
verdict [expr {[setting DIE_AREA] eq $spec_die}] "flow die setting '[setting DIE_AREA]' is the fixed outline '$spec_die'"

# Macros
set north_row {}
set south_row {}
set states {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set orient [$inst getOrient]
  set name [$inst getName]
  verdict [expr {$orient in {R0 MX MY R180}}] "$name is $orient, not rotated by 90 degrees"
  set box [$inst getBBox]
  set entry [list [$box xMin] $name $orient]
  if {$master eq "fakeregfile_128x64"} {
    if {[$box yMin] > $core_middle} { lappend north_row $entry } else { lappend south_row $entry }
  } elseif {$master eq "fakeram7_256x256"} {
    lappend states $entry
  }
}
verdict [expr {[llength $north_row] == 4 && [llength $south_row] == 4 && [llength $states] == 2}] \
  "four register files in each row and two state SRAMs"
foreach row [list $north_row $south_row] class {fast slow} facing_east {MY R180} facing_west {R0 MX} {
  set row [lsort -integer -index 0 $row]
  foreach entry $row index {0 1 2 3} {
    lassign $entry x name orient
    verdict [string match "*${class}*" $name] "$name sits in the $class row"
    set wanted [expr {$index % 2 ? $facing_west : $facing_east}]
    verdict [expr {$orient eq $wanted}] "$name is $orient, $wanted puts its pins facing its pair and its read pins facing the pipeline"
  }
}
set states [lsort -integer -index 0 $states]
lassign [lindex $states 0] even_x even_name even_orient
lassign [lindex $states 1] odd_x odd_name odd_orient
verdict [expr {[string match *state_even* $even_name] && $even_orient eq "MY"}] "$even_name, the western state SRAM, is state_even in MY ($even_orient)"
verdict [expr {[string match *state_odd* $odd_name] && $odd_orient eq "R0"}] "$odd_name, the eastern state SRAM, is state_odd in R0 ($odd_orient)"
foreach entry $states {
  set box [[$block findInst [lindex $entry 1]] getBBox]
  set offset [um [expr {abs(([$box yMin] + [$box yMax]) - ([$core yMin] + [$core yMax])) / 2}]]
  verdict [expr {$offset <= 0.3}] [format "[lindex $entry 1] is centred vertically (%.2f um off)" $offset]
}

# Keep-outs and hold buffer room
set halo_x [expr {[setting MACRO_ROWS_HALO_X] * $dbu}]
set halo_y [expr {[setting MACRO_ROWS_HALO_Y] * $dbu}]
verdict [expr {$halo_x > 0 && $halo_y > 0}] "macro row halo set ([setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um)"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x + 1}]
  set x1 [expr {[$box xMax] + $halo_x - 1}]
  set y0 [expr {[$box yMin] - $halo_y + 1}]
  set y1 [expr {[$box yMax] + $halo_y - 1}]
  set crossing 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} { incr crossing }
  }
  verdict [expr {$crossing == 0}] "no row within the halo of [$inst getName] ($crossing found)"
  set pin_edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
  set strips 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {(![$blockage isSoft] && [$blockage getMaxDensity] >= 100) || [$bbox yMin] > [$box yMin] || [$bbox yMax] < [$box yMax]} continue
    if {[$bbox xMin] == $pin_edge || [$bbox xMax] == $pin_edge} { incr strips }
  }
  verdict [expr {$strips >= 1}] "hold buffer strip along the pin edge of [$inst getName]"
}

# Pin sides
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set sides {
  west {fast_* slow_* pos_*}
  east {mig_*}
  north {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_*}
  south {scan_*}
}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [regsub {\[.*} [$bterm getName] ""]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  incr count
  set side [side_of $bterm]
  if {$side ne $wanted} {
    lappend wrong "[$bterm getName] on the $side edge, not the $wanted edge"
  }
}
verdict [expr {[llength $wrong] == 0}] "$count signal pins on their edges [lrange $wrong 0 4]"
set clock_pin [[$block findBTerm clk] getBBox]
set clock_offset [um [expr {abs([$clock_pin xMin] + [$clock_pin xMax] - [$die xMin] - [$die xMax]) / 2}]]
verdict [expr {$clock_offset <= 1.0}] [format "clk at the north centre (%.2f um off)" $clock_offset]

# Routing layers
verdict [expr {[setting MAX_ROUTING_LAYER] eq $spec_top_signal_layer}] "signal routing ends at [setting MAX_ROUTING_LAYER]"
set top_level [[[ord::get_db_tech] findLayer $spec_top_signal_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
}
verdict [expr {[llength $high] == 0}] "no signal pin or wire above $spec_top_signal_layer [lrange $high 0 4]"
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {[llength $layers] > 0 && [lsearch -not -inline -all $layers {M[89]}] eq ""}] "$net pins on M8 and M9 only ($layers)"
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend straps [[$box getTechLayer] getName] }
    }
  }
  verdict [expr {"M8" in $straps && "M9" in $straps}] "$net has straps on M8 and M9"
}

# Scan
# A synchroniser stage that is not the last feeds the D pin of another synchroniser flop, directly or through
# one inverter or buffer.
proc feeds_synchroniser {inst} {
  if {$inst eq "NULL" || ![string match -nocase *sync* [$inst getName]]} { return 0 }
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    set loads [list $iterm]
    if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
      set loads [[[$load findITerm Y] getNet] getITerms]
    }
    foreach far $loads {
      if {[[$far getMTerm] getName] eq "D" && [string match -nocase *sync* [[$far getInst] getName]]} { return 1 }
    }
  }
  return 0
}

# The net that drives this one through buffers only
proc behind_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set chains {}
set file [open $::env(CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) clock (\S+) flops (\d+)} $line -> chain clock length]} {
    dict set chains $chain [list $clock {}]
  } elseif {[regexp {^  (\S.*)$} $line -> flop]} {
    set entry [dict get $chains $chain]
    dict set chains $chain [list [lindex $entry 0] [concat [lindex $entry 1] [list $flop]]]
  }
}
close $file
verdict [expr {[lsort -integer [dict keys $chains]] eq {0 1 2 3 4 5 6 7 8}}] "nine chains"
set lengths {}
set in_chains {}
for {set chain 0} {$chain < 9} {incr chain} {
  if {![dict exists $chains $chain]} continue
  lassign [dict get $chains $chain] clock flops
  verdict [expr {$clock eq ($chain < 8 ? "clk" : "ring_clk")}] "chain $chain on $clock"
  if {$chain < 8} { lappend lengths [llength $flops] }
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set broken 0
  foreach name $flops {
    dict set in_chains $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [behind_buffers [[$inst findITerm SI] getNet]] ne $source} {
      incr broken
      continue
    }
    set source [[$inst findITerm QN] getNet]
  }
  if {[behind_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne $source} { incr broken }
  verdict [expr {$broken == 0}] "chain $chain runs from scan_in\[$chain\] through [llength $flops] flops to scan_out\[$chain\]"
  set last [lindex $flops end]
  verdict [expr {![feeds_synchroniser [$block findInst $last]]}] "chain $chain does not end on a synchroniser's first stage ($last)"
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict [expr {$longest <= 1.05 * $shortest + 2}] "core chains balanced ($shortest to $longest flops)"
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $in_chains [$inst getName]]} { incr loose }
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr loose }
}
verdict [expr {$loose == 0}] "every flop is a scan flop in a chain ($loose left out)"

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
