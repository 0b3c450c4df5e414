# Routing of the functional ECO
# The patched database is timed once more from a fresh session, then global routing starts from the routed
# block, and only the nets that the patch made or whose pins it changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PAMPLONITA_FLOW_DIR)/layer_rc.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Patch cells
set added {}
set counters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match counts_* $name] || [string match clkbuf_leaf_counts_clk $name] || [regexp {^u_regs\.(leave|arrive)_count} $name]} {
    lappend added $inst
    if {[regexp {^u_regs\.(leave|arrive)_count} $name]} {
      lappend counters $inst
    }
  }
}
utl::report "ECO: [llength $added] patch cells, [llength $counters] of them counters"

# Port registers against the mean clock arrival at SS, as sign-off measures them
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match SDFH* [get_property $cell ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
  dict set registers [get_full_name $cell] [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
set ports [get_ports {fast_* slow_* pos_* mig_* scan_in* scan_out*}]
set port_registers {}
foreach path_end [concat \
    [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] \
    [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]] {
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [dict exists $registers [get_full_name $cell]]} {
      lappend port_registers [get_full_name $cell]
    }
  }
}
set skew 0.0
foreach register [lsort -unique $port_registers] {
  set skew [expr {max($skew, abs([dict get $registers $register] - $mean))}]
}
utl::report [format "ECO: %d port registers, at most %.1f ps from the mean clock arrival at SS (placement estimate)" \
  [llength [lsort -unique $port_registers]] [expr {1000 * $skew}]]

# Hold into the new shift steps, and out of the last one, under the shift constraints
set shift_pins {}
foreach flop $counters {
  lappend shift_pins [get_pins "[string map {\\ {}} [$flop getName]]/SI"]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set far [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [lsearch -exact $counters $far] < 0} {
      set last $far
      lappend shift_pins [get_pins "[string map {\\ {}} [$far getName]]/SI"]
    }
  }
}
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min -to $shift_pins -format end -group_path_count 40
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Routing
# Global routing starts from the routed block. Every pin of the patch is connected again after that, so
# that the router marks the patch's nets and the nets that it taps, and those nets lose their wires. The
# router also rips up neighbours where it must, and the frozen check counts every net whose wires changed.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    $iterm disconnect
    $iterm connect $net
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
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
if {![design_is_routed]} {
  utl::error FLW 926 "ECO: unrouted nets remain"
}

# Fill and supply
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
