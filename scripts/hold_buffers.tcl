# Hold buffers of a routed database by what they protect
# Usage: ODB=6_final.odb openroad -no_init -exit scripts/hold_buffers.tcl
# Each buffer that repair_timing inserted for hold (named hold*) is followed through further buffers to
# the pins that it feeds, and back to the cell that drives its chain.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc chain_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[chain_buffer $inst]} {
      lappend found {*}[sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend found "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  return $found
}

proc chain_source {net} {
  if {[llength [$net getBTerms]]} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[chain_buffer $inst]} {
      return [chain_source [[$inst findITerm A] getNet]]
    }
    return [[$inst getMaster] getName]
  }
  return none
}

set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set fed [sinks [[$inst findITerm Y] getNet]]
  if {[lsearch -glob $fed fake*] >= 0} {
    set class "SRAM inputs"
  } elseif {[lsearch -glob $fed */SI] >= 0} {
    set class "scan data inputs"
  } elseif {[chain_source [[$inst findITerm A] getNet]] eq "port"} {
    set class "port inputs"
  } else {
    set class "other functional paths"
  }
  set master [$inst getMaster]
  set um2 [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr count $class
  if {[dict exists $area $class]} {
    set um2 [expr {$um2 + [dict get $area $class]}]
  }
  dict set area $class $um2
}

set total 0
set total_area 0.0
foreach class {"SRAM inputs" "scan data inputs" "port inputs" "other functional paths"} {
  set number [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
  set um2 [expr {[dict exists $area $class] ? [dict get $area $class] : 0.0}]
  puts [format "hold buffers  %-24s %6d  %7.1f um2" $class $number $um2]
  incr total $number
  set total_area [expr {$total_area + $um2}]
}
puts [format "hold buffers  %-24s %6d  %7.1f um2" total $total $total_area]
