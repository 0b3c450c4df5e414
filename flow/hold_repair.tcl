# Hold margins by class
# Every repair_timing of the flow goes through here. Each class of hold path is repaired to the margin that
# the flow's timing of it needs to stay above sign-off's, from the correlations (runs, timing correlation and
# scan-input correlation): registers and SRAMs first, then the paths from the scan_in ports to the chains'
# first flops, then port inputs, then the other scan data inputs. A class with a smaller margin is held out of
# the passes before it by a hold false path that lives only for that command. The scan_in class is repaired in
# a pass of its own, with every other endpoint held out, since its margin may be the largest of all.

if {[info commands repair_timing_stock] eq ""} {
  rename repair_timing_helper repair_timing_stock
}

# The chains' first SI pins, through the input buffers and any hold buffers
proc scan_in_endpoints {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [get_pins "[$inst getName]/SI"]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc repair_timing_helper {args} {
  set scan_inputs [get_pins -hierarchical */SI]
  set port_inputs [get_ports $::env(HOLD_PORT_INPUTS)]
  set margin $::env(HOLD_SLACK_MARGIN)

  set_false_path -hold -to $scan_inputs
  set_false_path -hold -from $port_inputs
  repair_timing_stock {*}$args
  unset_path_exceptions -hold -from $port_inputs
  if {[lsearch -exact $args -setup] >= 0} {
    unset_path_exceptions -hold -to $scan_inputs
    return
  }
  unset_path_exceptions -hold -to $scan_inputs

  # Scan-input class alone: every endpoint but the chains' first SI pins is held out
  set first [scan_in_endpoints]
  if {[llength $first] != 9} {
    utl::error FLW 960 "Hold repair: [llength $first] first SI pins in the fanout of scan_in, 9 expected"
  }
  set first_names [lmap pin $first {get_full_name $pin}]
  set others {}
  foreach pin [all_registers -data_pins] {
    if {[get_full_name $pin] ni $first_names} {
      lappend others $pin
    }
  }
  lappend others {*}[get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] \
    -filter "direction == input"]
  lappend others {*}[all_outputs]
  set_false_path -hold -to $others
  set ::env(HOLD_SLACK_MARGIN) $::env(SCAN_IN_HOLD_SLACK_MARGIN)
  repair_timing_stock -hold
  unset_path_exceptions -hold -to $others

  set_false_path -hold -to $scan_inputs
  set ::env(HOLD_SLACK_MARGIN) $::env(PORT_HOLD_SLACK_MARGIN)
  repair_timing_stock -hold
  unset_path_exceptions -hold -to $scan_inputs

  set ::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_SLACK_MARGIN)
  repair_timing_stock -hold
  set ::env(HOLD_SLACK_MARGIN) $margin
}
