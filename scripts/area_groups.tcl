# Standard-cell area by group
# Usage: ODB=6_final.odb openroad -no_init -exit scripts/area_groups.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock network from the clock ports through buffers, inverters and gates
set clock [dict create]
set nets {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL: no clock port $port"
    exit 1
  }
  lappend nets [$bterm getNet]
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp {^(SDFH|DFF|fake)} [[$inst getMaster] getName]]} continue
    if {[dict exists $clock [$inst getName]]} continue
    dict set clock [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}

set groups {"spare field" "hold buffers" "clock tree" "flops" "taps" "other logic"}
set count [dict create]
set area [dict create]
foreach group $groups {
  dict set count $group 0
  dict set area $group 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  if {[string match spare_* [$inst getName]]} {
    set group "spare field"
  } elseif {[string match hold* [$inst getName]]} {
    set group "hold buffers"
  } elseif {[dict exists $clock [$inst getName]]} {
    set group "clock tree"
  } elseif {[string match SDFH* $name]} {
    set group flops
  } elseif {[string match TAPCELL* $name]} {
    set group taps
  } else {
    set group "other logic"
  }
  dict incr count $group
  dict set area $group [expr {[dict get $area $group] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total 0
set total_area 0.0
foreach group $groups {
  puts [format "area  %-14s %6d cells  %8.1f um2" $group [dict get $count $group] [dict get $area $group]]
  incr total [dict get $count $group]
  set total_area [expr {$total_area + [dict get $area $group]}]
}
puts [format "area  %-14s %6d cells  %8.1f um2" total $total $total_area]
