# Timing ECO on the routed block, by threshold-voltage swaps
# A swap keeps a cell's footprint and pins, so no wire moves and the routing stays as it was signed off.
# Setup misses get SLVT cells on their paths, hold misses RVT cells ahead of the capturing flop. Each
# session times one corner, from sign-off's parasitics and its effective constraints, as sign-off does.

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

# Hold is mended to a few picoseconds above zero, since flat timing at the chip level read hold inside a
# block 4 to 6 ps worse than the block alone.
set step $::env(ECO_STEP)
set margin [expr {$step eq "hold" ? 0.005 : 0.0}]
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
  } else {
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      foreach cell [lrange [path_cells $path_end] 0 end-1] {
        set master [get_property [get_cells $cell] ref_name]
        incr swaps [swap $cell [twin $master R] "hold [format %.1f [expr {1000 * [get_property $path_end slack]}]] ps"]
      }
    }
  }
  utl::report "ECO: $step round $round, $swaps cells swapped"
  if {$swaps == 0} break
}

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
write_db $::env(ECO_OUT)
