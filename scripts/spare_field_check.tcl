# Spare-cell field against its plan, run by scripts/spare_field_check

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

proc lines {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [split $text "\n"]
}

if {$::env(SF_PART) eq "check"} { puts "spare field: checking $::env(SF_DATABASE) in $::env(SF_MODE) mode" }

# Plan, each line by its shape of words (w) and numbers (n)
lassign {} regions channels clusters plan
set number 0
foreach line [lines $::env(SF_PLAN)] {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields type name kind
  if {$type eq "" || [string match #* $type]} continue
  set shape [join [lmap field $fields {expr {[string is double -strict $field] ? "n" : "w"}}] ""]
  switch -- $type-$shape {
    region-wwnnnn { lappend regions $name [lrange $fields 2 5] }
    channel-wnnnn { lappend channels [lrange $fields 1 4] }
    cluster-wwwnn {
      if {$kind ni {control grid band}} { fail "plan line $number: unknown kind $kind" }
      dict set clusters $name $kind
    }
    cell-wwwwnnw {
      if {![dict exists $clusters $name]} { fail "plan line $number: cell of an unknown cluster $name" }
      dict set plan [lindex $fields 2] [list $name {*}[lrange $fields 3 6]]
    }
    default { fail "plan line $number not understood: $line" }
  }
}
if {![llength $regions] || ![dict size $clusters] || ![dict size $plan]} {
  fail "the plan has no regions, clusters or cells"
}

read_db $::env(SF_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Spoiled copies for the self-test: a cluster deleted, or a cell moved three sites east
# dont_touch is lifted first, since odb refuses to disconnect a dont_touch cell or net.
if {$::env(SF_PART) eq "spoil"} {
  if {$::env(SF_SPOIL) eq "cluster"} {
    [$block findNet spare_$::env(SF_TARGET)_tie_lo] setDoNotTouch 0
    dict for {name entry} $plan {
      if {[lindex $entry 0] ne $::env(SF_TARGET)} continue
      set inst [$block findInst $name]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
      }
      odb::dbInst_destroy $inst
    }
  } else {
    set inst [$block findInst $::env(SF_TARGET)]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 3 * $site}] $y
    $inst setPlacementStatus FIRM
  }
  write_db $::env(SF_SPOILED)
  exit 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} { expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])} }

proc area {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }

proc region_of {point} {
  lassign $point x y
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $name }
  }
  return outside
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Scan chains file
lassign {} chain_of chain
set number 0
foreach line [lines $::env(SF_CHAINS)] {
  incr number
  if {[regexp {^chain (\d+) clock \S+ flops (\d+) output (inverted|true)$} $line -> chain count]} {
    dict set listed $chain 0
    dict set declared $chain $count
  } elseif {$chain ne "" && [regexp {^  (\S+)$} $line -> name]} {
    dict set chain_of $name $chain
    dict incr listed $chain
  } elseif {$line ne ""} {
    fail "chains line $number not understood: $line"
  }
}
if {$chain eq ""} {
  fail "the chains file lists no chain"
} elseif {$listed ne $declared} {
  fail "the chains file lists other flop counts than its headers give"
}

# Masters
lassign {} flop_count functional
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} {
    dict set functional $inst 1
    dict incr flop_count $master
  }
}
set design_flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_count] 0]
foreach master [lsort -unique [lmap entry [dict values $plan] {lindex $entry 1}]] {
  if {[$db findMaster $master] eq "NULL"} {
    fail "master $master is not in the LEF"
  } elseif {[string match SDF* $master]} {
    if {$master ne $design_flop} { fail "spare flop $master is not the master of most functional flops, $design_flop" }
  } else {
    foreach pattern [regexp -all -inline {\S+} $::env(DONT_USE_CELLS)] {
      if {[string match $pattern $master]} { fail "master $master is on the list of cells not to use ($pattern)" }
    }
  }
}

# Plan against the database
lassign {} present missing by_master
dict for {name entry} $plan {
  lassign $entry cluster master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { dict lappend missing $cluster $name; continue }
  dict lappend present $cluster $inst
  dict incr by_master [[$inst getMaster] getName]
  if {[[$inst getMaster] getName] ne $master} { fail "$name is [[$inst getMaster] getName], planned $master" }
  lassign [$inst getLocation] ix iy
  if {$ix != round($x * $dbu) || $iy != round($y * $dbu) || [$inst getOrient] ne $orient} {
    fail [format "%s stands at %.3f %.3f %s, planned %s %s %s" $name [expr {$ix / $dbu}] [expr {$iy / $dbu}] \
      [$inst getOrient] $x $y $orient]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is [$inst getPlacementStatus], not fixed" }
}
dict for {cluster names} $missing {
  if {![dict exists $present $cluster]} {
    fail "cluster $cluster has no cells in the database"
    continue
  }
  foreach name $names { fail "$name of cluster $cluster is missing" }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $plan [$inst getName]]} {
    fail "[$inst getName] is not in the plan"
  }
}

# By master
puts "master                     cells   area_um2"
dict for {master count} $by_master {
  puts [format "%-26s %5d %10.2f" $master $count [expr {$count * [area [$db findMaster $master]]}]]
}

# Clusters: connections, centre and use
lassign {} usable by_region spare_flops
set field_area 0.0
puts "cluster        region     kind     cells flops gates   area_um2  centre_um"
dict for {cluster kind} $clusters {
  if {![dict exists $present $cluster]} continue
  set tie spare_${cluster}_tie
  set tie_net [$block findNet ${tie}_lo]
  if {$tie_net eq "NULL"} {
    fail "cluster $cluster has no net ${tie}_lo"
  } else {
    set source [driver $tie_net]
    set drivers [llength [lmap iterm [$tie_net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
    if {$source eq "" || [string match *dbBTerm* $source] || [[$source getInst] getName] ne $tie || $drivers != 1} {
      fail "${tie}_lo is driven by other than $tie alone"
    }
  }
  lassign {1e9 1e9 -1e9 -1e9 0 0 0.0} x0 y0 x1 y1 flops gates area
  foreach inst [dict get $present $cluster] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    lassign [list [expr {min($x0, [$box xMin] / $dbu)}] [expr {min($y0, [$box yMin] / $dbu)}] \
      [expr {max($x1, [$box xMax] / $dbu)}] [expr {max($y1, [$box yMax] / $dbu)}]] x0 y0 x1 y1
    set area [expr {$area + [area [$inst getMaster]]}]
    if {[string match SDF* $master]} {
      lappend spare_flops $inst
      if {[[$inst findITerm D] getNet] eq $tie_net && $tie_net ne "NULL"} {
        incr flops
      } else {
        fail "$name/D is not on ${tie}_lo"
      }
      continue
    }
    if {$name ne $tie} { incr gates }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin $name/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $net ne $tie_net} {
        fail "$pin is not on ${tie}_lo"
      } elseif {[$iterm isOutputSignal] && $name ne $tie && $net ne "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail "$pin drives [$net getName]"
      }
    }
  }

  set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set region [region_of $middle]
  set cells [llength [dict get $present $cluster]]
  puts [format "%-14s %-10s %-8s %5d %5d %5d %10.2f  %.2f %.2f" $cluster $region $kind $cells $flops $gates $area {*}$middle]
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    lassign $middle x y
    if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} { fail "cluster $cluster stands in the channel $channel" }
  }
  if {$flops >= 1 && $gates >= 8} {
    lappend usable $cluster $middle
  } else {
    fail "cluster $cluster is not usable: $flops tied flops, $gates gates"
  }
  set field_area [expr {$field_area + $area}]
  lassign [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : {0 0 0.0}}] count members total
  dict set by_region $region [list [incr count] [incr members $cells] [expr {$total + $area}]]
}

# Functional flops against the nearest usable cluster
lassign {} farthest over
set unplaced 0
if {![llength $usable]} { fail "no usable cluster" }
foreach inst [dict keys $functional] {
  if {![$inst isPlaced]} { incr unplaced }
  set point [centre $inst]
  set best {}
  foreach {cluster middle} $usable {
    set reach [distance $point $middle]
    if {![llength $best] || $reach < [lindex $best 0]} { set best [list $reach $cluster [$inst getName]] }
  }
  if {![llength $best]} break
  set region [region_of $point]
  if {[lindex $best 0] > 35.0} { dict incr over $region }
  if {![dict exists $farthest $region] || [lindex $best 0] > [lindex [dict get $farthest $region] 0]} {
    dict set farthest $region $best
  }
}
if {$unplaced} { fail "$unplaced functional flops are not placed" }
puts "region     clusters cells   area_um2  farthest functional flop from a usable cluster"
foreach region [lsort -unique [concat [dict keys $by_region] [dict keys $farthest]]] {
  lassign [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : {0 0 0.0}}] count cells area
  set text -
  if {[dict exists $farthest $region]} {
    set text [format "%.1f um, %s from %s" {*}[lmap index {0 2 1} {lindex [dict get $farthest $region] $index}]]
  }
  if {[dict exists $over $region]} {
    fail "[dict get $over $region] flops of region $region are over 35 um from a usable cluster, worst $text"
  }
  puts [format "%-10s %8d %5d %10.2f  %s" $region $count $cells $area $text]
}

# Field size
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { incr standard }
}
set field_cells [tcl::mathop::+ 0 {*}[dict values $by_master]]
set share [expr {$standard ? 100.0 * $field_cells / $standard : 0.0}]
puts [format "field: %d clusters, %d cells, %.2f um2, %.2f%% of %d standard cells" \
  [dict size $present] $field_cells $field_area $share $standard]
if {$field_area > 60.0} { fail [format "field area %.2f um2 over 60 um2" $field_area] }
if {$share < 0.5 || $share > 1.5} { fail [format "field share %.2f%% outside 0.5%% to 1.5%%" $share] }

# Spare flops in chains 0 to 7
foreach inst $spare_flops {
  set chain [expr {[dict exists $chain_of [$inst getName]] ? [dict get $chain_of [$inst getName]] : "none"}]
  if {$chain ni {0 1 2 3 4 5 6 7}} { fail "[$inst getName] is in scan chain $chain, not 0 to 7" }
}

# Clock leaves
proc clock_root {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set input [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set source [expr {[llength $input] != 1 || [$input getNet] eq "NULL" ? "" : [driver [$input getNet]]}]
    if {$source eq ""} { return "no single driven input at [$inst getName]" }
    if {[string match *dbBTerm* $source]} { return [$source getName] }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} { return "[$inst getName] ($master)" }
  }
  return "64 buffers"
}

if {$::env(SF_MODE) eq "placed"} {
  puts "not judged at placement: clock leaves"
} else {
  foreach inst $spare_flops {
    set name [$inst getName]
    set net [[$inst findITerm CLK] getNet]
    set source [expr {$net eq "NULL" ? "" : [driver $net]}]
    if {$source eq "" || [string match *dbBTerm* $source] || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      fail "$name/CLK is not driven by a leaf buffer"
      continue
    }
    set leaf [$source getInst]
    set reach [distance [centre $leaf] [centre $inst]]
    if {$reach > 20.0} { fail [format "%s is %.1f um from its leaf buffer %s" $name $reach [$leaf getName]] }
    set root [clock_root $leaf]
    if {$root ne "clk"} { fail "the leaf [$leaf getName] of $name climbs to $root, not the clk port" }
    set sinks 0
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[regexp {^fake(ram|regfile)} [[$other getMaster] getName]]} { fail "leaf net [$net getName] of $name clocks the SRAM [$other getName]" }
      if {[dict exists $functional $other]} { incr sinks }
    }
    if {!$sinks} { fail "leaf net [$net getName] of $name clocks no functional flop" }
    puts [format "clock: %s on %s, leaf %s %.1f um away, %d functional flops" $name [$net getName] [$leaf getName] $reach $sinks]
  }
}

if {$failures} {
  puts "spare field: FAIL ($failures)"
  exit 1
}
puts "spare field: PASS"
