# pamplonita scan shift mode (ps, fF)

# Clocks
# The tester shifts both domains at 200 MHz, from separate sources.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Clock transition
# Every pin of both trees, buffers and gates included, at twice sign-off's 60 ps at register clock pins.
# Slower edges came from long wires into leaf buffers, whose delay does not scale with the cells between corners.
set_max_transition -clock_path 120 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan on
# Every scan flop takes SI and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Scan chains
# The tester launches scan_in and strobes scan_out within the first 40% of the shift period: scan_in arrives
# up to 2.0 ns after an edge, and scan_out must be valid 2.0 ns after the edge that launched it, 3.0 ns
# before the next.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 2000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 3000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[8]}]

# Functional ports
# Their data is not captured while scan_en is high. They keep the functional budgets, which the neighbours
# also meet while they shift, so that no port is left without a delay.
set stream_inputs [get_ports {fast_tvalid fast_tlast fast_tdata[*] slow_tvalid slow_tlast slow_tdata[*] pos_tready}]
set stream_outputs [get_ports {fast_tready slow_tready pos_tvalid pos_tlast pos_tdata[*]}]
set_input_delay {*}$core_edge -max 376 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 376 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

set link_inputs [get_ports {mig_out_credit mig_in_valid mig_in_data[*]}]
set link_outputs [get_ports {mig_out_valid mig_out_data[*] mig_in_credit}]
set_input_delay {*}$core_edge -max 518 $link_inputs
set_input_delay {*}$core_edge -min 0 $link_inputs
set_output_delay {*}$core_edge -max 518 $link_outputs
set_output_delay {*}$core_edge -min 0 $link_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 2000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Resets
# rst_n and ring_rst_n enter two-flop synchronisers in their own domains, so they have no clock outside.
# Their delay to the first stage is bounded to one shift period, and hold has no meaning for them.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# The chains never cross between clk and ring_clk, and the functional crossings end in synchronisers or on
# held data as in func. Their delay stays bounded to one shift period, and hold between unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
