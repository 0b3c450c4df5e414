# Liberty view of the final layout at the one corner in CORNERS, and the LEF abstract

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints without driving cells
# write_timing_model counts an input's driving cell, the clock's too, into every arc from it (35 ps on
# clock-to-output at SS in run 04), which shows hold at the chip level better than it is. The SDC is read without them.
set sdc_file [open $::env(PAMPLONITA_SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $sdc_file] ""]
close $sdc_file
set ::clock_tree_built 1
eval $constraints
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model carries the tree's insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) $::env(VIEWS_LIB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
