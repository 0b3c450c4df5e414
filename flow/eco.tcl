# Timing ECO on the routed block, by threshold-voltage swaps of data cells
# A swap keeps a cell's footprint and pins, so no wire moves and the routing stays as it was signed off.
# Setup misses get SLVT cells on their paths, hold misses RVT cells ahead of the capturing flop. No cell of
# the clock network is swapped or resized: the port registers' skew comes from the tree alone. Each session
# times one corner, from sign-off's parasitics and its effective constraints, as sign-off does.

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

# Spare cells keep their masters, the flops the design's own.
proc swap {cell master why} {
  if {[dict exists $::clock_cells $cell] || [string match spare_* $cell]} {
    return 0
  }
  set from [get_property [get_cells $cell] ref_name]
  if {$from eq $master || [get_lib_cells -quiet */$master] eq ""} {
    return 0
  }
  replace_cell $cell $master
  utl::report "ECO: $cell $from to $master ($why)"
  return 1
}

# The clock network: every cell reached from the clock ports through buffers, inverters and clock gates,
# up to the flops' and SRAMs' clock pins. None of them is ever swapped.
proc clock_network {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets {}
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 970 "ECO: no clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF|fake)} $master] || [dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $master
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $cells
}
set ::clock_cells [clock_network]
utl::report "ECO: [dict size $::clock_cells] cells in the clock network, none of them to be swapped"

# Hold is mended to 6.5 ps, since flat timing at the chip level read hold inside a block 4 to 6 ps worse
# than the block alone, and to 8 ps on the paths from the scan_in ports, the specification's figure for
# them; setup to 10 ps, the margin that the repair stages keep.
set step $::env(ECO_STEP)
if {$step ni {setup hold}} {
  utl::error FLW 971 "ECO: step $step is neither setup nor hold"
}
set margin [expr {$step eq "hold" ? 0.0065 : 0.010}]
set scan_in_margin 0.008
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
    # A search frees the path ends of the search before it, so each is read out before the next starts
    set targets {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      lappend targets "hold [format %.1f [expr {1000 * [get_property $path_end slack]}]] ps" [lrange [path_cells $path_end] 0 end-1]
    }
    foreach path_end [find_timing_paths -path_delay min -from [get_ports scan_in*] -slack_max $scan_in_margin \
                        -group_path_count 20 -endpoint_path_count 1] {
      lappend targets "hold [format %.1f [expr {1000 * [get_property $path_end slack]}]] ps" [lrange [path_cells $path_end] 0 end-1]
    }
    foreach {why cells} $targets {
      foreach cell $cells {
        set master [get_property [get_cells $cell] ref_name]
        incr swaps [swap $cell [twin $master R] $why]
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
