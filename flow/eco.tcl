# Timing ECO on the routed block, by threshold-voltage swaps
# A swap keeps a cell's footprint and pins, so no wire moves and the routing stays as it was signed off.
# Setup misses get SLVT cells on their paths, hold misses RVT cells ahead of the capturing flop or, where
# none is left to swap, an SLVT leaf buffer for the capturing flop. Each session times one corner, from
# sign-off's parasitics and its effective constraints, as sign-off does.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
read_spef $::env(ECO_SPEF)

# Sign-off writes its effective constraints in ns and fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(ECO_SDC)

proc twin {master vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$vt" name
  return $name
}

# Cells on a path, launch to capture
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [lsearch -exact $cells [get_full_name $cell]] < 0} {
      lappend cells [get_full_name $cell]
    }
  }
  return $cells
}

proc swap {cell master why} {
  set from [get_property [get_cells $cell] ref_name]
  if {$from eq $master || [get_lib_cells -quiet */$master] eq ""} {
    return 0
  }
  replace_cell $cell $master
  utl::report "ECO: $cell $from to $master ($why)"
  return 1
}

# Port registers onto the mean clock arrival
# Port budgets count from the mean arrival of all registers, and sign-off holds each port register to 5% of
# the period from it. The tree is built to keep them within 40 ps, so this step acts only where the tree
# missed that (53 ps at SS in run 10). The chain ends count too, since the scan ports have a delay in the
# functional mode. The leaf buffer of a port register more than 40 ps off the mean is swapped a threshold
# voltage slower (or faster, if late), and then its parent too if that was not enough.
proc clock_offsets {} {
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
    set mid [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    dict set registers [get_full_name $cell] $mid
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  set ports {}
  foreach path_end [find_timing_paths -from [get_ports {fast_* slow_* pos_* mig_* scan_in* scan_out*}] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ports [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  }
  foreach path_end [find_timing_paths -to [get_ports {fast_* slow_* pos_* mig_* scan_in* scan_out*}] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ports [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  }
  set offsets {}
  foreach register [lsort -unique $ports] {
    if {[dict exists $registers $register]} {
      dict set offsets $register [expr {[dict get $registers $register] - $mean}]
    }
  }
  return $offsets
}

proc clock_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

proc report_offsets {offsets when} {
  set worst 0.0
  set worst_register ""
  dict for {register offset} $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_register $register
    }
  }
  utl::report [format "ECO: port registers %s, worst %+.1f ps off the mean at %s" $when [expr {1000 * $worst}] $worst_register]
}

# Hold is mended to 6.5 ps, since flat timing at the chip level read hold inside a block 4 to 6 ps worse
# than the block alone, and setup to 10 ps, the margin that the repair stages keep.
set step $::env(ECO_STEP)
set margin [expr {$step eq "hold" ? 0.0065 : ($step eq "setup" ? 0.010 : 0.0)}]
for {set round 1} {$round <= 5} {incr round} {
  set swaps 0
  if {$step eq "setup"} {
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      foreach cell [path_cells $path_end] {
        set master [get_property [get_cells $cell] ref_name]
        if {[string match fake* $master] || [string match ICG* $master]} continue
        incr swaps [swap $cell [twin $master SL] "setup [format %.1f [expr {1000 * [get_property $path_end slack]}]] ps"]
      }
    }
  } elseif {$step eq "clock"} {
    set offsets [clock_offsets]
    if {$round == 1} {
      report_offsets $offsets before
    }
    dict for {register offset} $offsets {
      if {abs($offset) <= 0.040} continue
      set vt [expr {$offset < 0 ? "R" : "SL"}]
      set buffer [clock_driver $register/CLK]
      for {set level 1} {$level < $round && $buffer ne ""} {incr level} {
        set buffer [clock_driver [get_full_name $buffer]/A]
      }
      if {$buffer eq "" || ![string match BUF* [get_property $buffer ref_name]]} continue
      set master [get_property $buffer ref_name]
      incr swaps [swap [get_full_name $buffer] [twin $master $vt] "clock [format %+.1f [expr {1000 * $offset}]] ps"]
    }
    if {$round == 2} {
      utl::report "ECO: clock round 2, $swaps cells swapped"
      report_offsets [clock_offsets] after
      break
    }
  } else {
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      set why "hold [format %.1f [expr {1000 * [get_property $path_end slack]}]] ps"
      set path_swaps 0
      foreach cell [lrange [path_cells $path_end] 0 end-1] {
        set master [get_property [get_cells $cell] ref_name]
        incr path_swaps [swap $cell [twin $master R] $why]
      }
      # A path with no data cell left to swap gets its capturing register's leaf buffer in SLVT, which clocks
      # that leaf earlier. In run 18 the input buffer of one scan chain was already RVT after round 1, and the
      # path to its first flop stayed at +5.4 ps at FF. The leaf's own launches lose the same time, and the
      # next round mends them in the same way; the setup step that follows mends the leaf's captures at SS.
      set capture [get_cells -quiet -of_objects [get_property $path_end endpoint]]
      if {$path_swaps == 0 && $capture ne "" && [string match SDFH* [get_property $capture ref_name]]} {
        set buffer [clock_driver [get_full_name $capture]/CLK]
        if {$buffer ne "" && [string match BUF* [get_property $buffer ref_name]]} {
          incr path_swaps [swap [get_full_name $buffer] [twin [get_property $buffer ref_name] SL] "$why, capture clock"]
        }
      }
      incr swaps $path_swaps
    }
  }
  utl::report "ECO: $step round $round, $swaps cells swapped"
  if {$swaps == 0} break
}

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
write_db $::env(ECO_OUT)
