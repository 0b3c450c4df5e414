# Hold margins of the repair after global route
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
set ::env(PORT_HOLD_SLACK_MARGIN) $::env(GRT_PORT_HOLD_SLACK_MARGIN)
set ::env(SCAN_HOLD_SLACK_MARGIN) $::env(GRT_SCAN_HOLD_SLACK_MARGIN)
set ::env(SCAN_IN_HOLD_SLACK_MARGIN) $::env(GRT_SCAN_IN_HOLD_SLACK_MARGIN)
source $::env(PAMPLONITA_FLOW_DIR)/hold_repair.tcl

# Port delays under this stage's estimate
# They count from the register nearest the mean clock arrival, and 4_cts.sdc froze the one chosen under the
# clock tree stage's estimate, 13 ps from the right one at FF in run 11 (runs, timing correlation).
rename repair_timing_helper repair_timing_by_class
proc repair_timing_helper {args} {
  set ::clock_tree_built 1
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  source $::env(PAMPLONITA_SDC)
  repair_timing_by_class {*}$args
}
