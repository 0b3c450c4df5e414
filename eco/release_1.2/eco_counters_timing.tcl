# Timing round of the functional ECO, one corner a session
# The routed patch is extracted and timed through every new cell and every tapped net. Where a path misses
# its release 1.2 target plus the margin that the flow-to-sign-off correlation asks for, the patch's own
# cells on it are swapped a threshold voltage faster (setup) or slower (hold). Swaps keep footprints and
# pins, so no wire moves. Start cells are never touched.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF -resistance kohm
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PAMPLONITA_FLOW_DIR)/layer_rc.tcl
# Extraction drops the router's patches from the wires, so a session that extracts never writes the
# database. Run 22's first timing round did, and sign-off found 14,443 M2 minimum-area faults.
if {[info exists ::env(ECO_SPEF)]} {
  read_spef $::env(ECO_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [expr {$::env(ECO_STEP) eq "extract" ? $::env(ECO_SPEF_OUT) : "$::env(OBJECTS_DIR)/$::env(RUN_LOG_NAME_STEM).spef"}]
  write_spef $spef
  if {$::env(ECO_STEP) eq "extract"} {
    exit
  }
  read_spef $spef
  if {$::env(ECO_STEP) ne "report"} {
    utl::error FLW 930 "ECO timing: a session that writes the database must read ECO_SPEF"
  }
}

# Clock arrivals and tapped-register paths, before and after
# On the start database (ECO_STEP report, ECO_BEFORE unset) this writes every clock pin's arrival and the
# worst paths from the tapped registers. On the ECO's layout it compares the arrivals with that file.
set tapped_registers [get_cells {u_migrate_out.mig_out_valid$_SDFF_PN0_ u_migrate_out.mig_out_data[200]$_SDFFCE_PN1P_
  u_migrate_in.state_ce[0]$_SDFF_PN0_ u_migrate_in.state_ce[1]$_SDFF_PN0_ u_core_reset_sync.sync_out$_DFF_P_
  u_regs.u_request_sync.sync_out$_DFF_P_ u_regs.access_acknowledge$_SDFFE_PP0P_ u_regs.u_ring_reset_sync.sync_out$_DFF_P_
  u_ring_node.access_write$_SDFFE_PP1P_ u_ring_node.access_address* u_sequencer.activity* u_sequencer.state*}]
if {$::env(ECO_STEP) eq "report"} {
  set delay [expr {$::env(CORNERS) eq "slow" ? "max" : "min"}]
  utl::report "ECO report: worst $delay paths from the tapped registers"
  report_checks -from $tapped_registers -path_delay $delay -group_path_count 30 -endpoint_path_count 1 -format end
  foreach port {mig_out_valid {mig_out_data[200]}} {
    report_checks -to [get_ports $port] -path_delay $delay -format end
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
  }
  if {[info exists ::env(ECO_BEFORE)]} {
    set file [open $::env(ECO_BEFORE)]
    set before [read $file]
    close $file
    set moved 0.0
    set moved_pin ""
    dict for {pin arrival} $before {
      set change [expr {[dict get $arrivals $pin] - $arrival}]
      if {abs($change) > abs($moved)} {
        set moved $change
        set moved_pin $pin
      }
    }
    utl::report [format "ECO report: largest move of a release 1.1 clock pin at %s on the extracted layout %+.2f ps (%s)" \
      $::env(CORNERS) [expr {1000 * $moved}] $moved_pin]
    # Sign-off judges clock slew at TT, which the flow does not load; run 22's routed leaf gave 73.3 ps at SS
    # for 61.9 ps at TT.
    set slew 0.0
    set slew_pin ""
    foreach pin [get_pins -of_objects [get_nets clknet_leaf_counts_clk] -filter "direction == input"] {
      if {[get_property $pin slew_max] > $slew} {
        set slew [get_property $pin slew_max]
        set slew_pin [get_full_name $pin]
      }
    }
    utl::report [format "ECO report: counters' clock pin slew at %s on the extracted layout at most %.1f ps (%s)" \
      $::env(CORNERS) [expr {1000 * $slew}] $slew_pin]
  } else {
    set file [open $::env(ECO_ARRIVALS) w]
    puts $file $arrivals
    close $file
  }
  exit
}

# Patch cells and tapped nets
set patch [concat [get_cells {counts_* clkbuf_leaf_counts_clk}] [get_cells {u_regs.leave_count* u_regs.arrive_count*}]]
set patch_names {}
foreach cell $patch {
  lappend patch_names [get_full_name $cell]
}
set through {}
foreach cell $patch {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    lappend through $pin
  }
}

proc twin {master vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$vt" name
  return $name
}

# Targets with margins
# Setup keeps the 10 ps that the routed block's repair keeps, on top of release 1.2's +10 ps. Hold keeps
# the correlation's register-path margin, 15 ps, which already holds the +6 ps target.
set step $::env(ECO_STEP)
set target [expr {$step eq "setup" ? 0.020 : 0.015}]
set delay [expr {$step eq "setup" ? "max" : "min"}]
for {set round 1} {$round <= 3} {incr round} {
  set swaps 0
  set worst ""
  foreach path_end [find_timing_paths -through $through -path_delay $delay -slack_max $target -group_path_count 200 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq ""} {
      set worst $slack
    }
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || [lsearch -exact $patch_names [get_full_name $cell]] < 0} continue
      set master [get_property $cell ref_name]
      if {[string match SDFH* $master] || [string match clkbuf* [get_full_name $cell]]} continue
      set twin [twin $master [expr {$step eq "setup" ? "SL" : "R"}]]
      if {$twin ne $master && [get_lib_cells -quiet */$twin] ne ""} {
        replace_cell $cell $twin
        utl::report [format "ECO timing: %s %s to %s (%s %.1f ps)" [get_full_name $cell] $master $twin $step [expr {1000 * $slack}]]
        incr swaps
      }
    }
  }
  if {$worst eq ""} {
    utl::report [format "ECO timing: every %s path through the patch has %.0f ps or more" $step [expr {1000 * $target}]]
  } else {
    utl::report [format "ECO timing: %s round %d, worst %.1f ps through the patch, %d cells swapped" $step $round [expr {1000 * $worst}] $swaps]
  }
  if {$swaps == 0} break
}

report_checks -through $through -path_delay $delay -group_path_count 5 -format end
report_checks -through $through -path_delay $delay -digits 4
write_db $::env(ECO_OUT)
