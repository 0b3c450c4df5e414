# pamplonita scan shift mode (ps, fF)
# Written by flow/views_sdc_write.tcl from pamplonita_shift.sdc, for the layout of flow variant eco
# whose netlist pamplonita.v has sha256 3de5ccf9cd4764bb1da9f8d55dd66c96b7c7a147e088e000696cc2fff889f3a8.
# Port delays count from the clock edge at the clock port, as resolved on that layout's tree: -max at SS
# and -min at FF, rounded outwards to 0.1 ps. Each figure is exact at its own corner only, because the tree's
# arrival differs between SS and FF. The budgets count from a register near the mean clock arrival:
#   clk: mean arrival 232.8 ps at SS and 137.3 ps at FF, register u_slot_map.leave_slots[337]$_SDFF_PN0_/CLK at SS and u_slot_map.leave_slots[123]$_SDFF_PN0_/CLK at FF
#   ring_clk: mean arrival 61.9 ps at SS and 36.3 ps at FF, register u_ring_node.ring_out_data[15]$_DFF_P_/CLK at SS and u_ring_node.u_acknowledge_sync.stage1$_DFF_P_/CLK at FF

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

set_propagated_clock [all_clocks]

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

# Scan chains
# The tester launches scan_in and strobes scan_out within the first 40% of the shift period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock clk -max 2251.6 $core_scan_in
set_input_delay -clock clk -min 126.9 $core_scan_in
set_output_delay -clock clk -max 1748.5 $core_scan_out
set_output_delay -clock clk -min -127.0 $core_scan_out
set_input_delay -clock ring_clk -max 2068.1 [get_ports {scan_in[8]}]
set_input_delay -clock ring_clk -min 33.1 [get_ports {scan_in[8]}]
set_output_delay -clock ring_clk -max 1932.0 [get_ports {scan_out[8]}]
set_output_delay -clock ring_clk -min -33.2 [get_ports {scan_out[8]}]

# Functional ports
# Their data is not captured while scan_en is high. They keep the functional budgets, which the neighbours
# also meet while they shift, so that no port is left without a delay.
set stream_inputs [get_ports {fast_tvalid fast_tlast fast_tdata[*] slow_tvalid slow_tlast slow_tdata[*] pos_tready}]
set stream_outputs [get_ports {fast_tready slow_tready pos_tvalid pos_tlast pos_tdata[*]}]
set_input_delay -clock clk -max 627.6 $stream_inputs
set_input_delay -clock clk -min 126.9 $stream_inputs
set_output_delay -clock clk -max 124.5 $stream_outputs
set_output_delay -clock clk -min -127.0 $stream_outputs

set link_inputs [get_ports {mig_out_credit mig_in_valid mig_in_data[*]}]
set link_outputs [get_ports {mig_out_valid mig_out_data[*] mig_in_credit}]
set_input_delay -clock clk -max 769.6 $link_inputs
set_input_delay -clock clk -min 126.9 $link_inputs
set_output_delay -clock clk -max 266.5 $link_outputs
set_output_delay -clock clk -min -127.0 $link_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -clock ring_clk -max 2068.1 $ring_inputs
set_input_delay -clock ring_clk -min 33.1 $ring_inputs
set_output_delay -clock ring_clk -max 1932.0 $ring_outputs
set_output_delay -clock ring_clk -min -33.2 $ring_outputs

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
