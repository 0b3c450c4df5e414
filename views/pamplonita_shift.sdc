# pamplonita scan shift mode (ps, fF)
# Written by flow/views_sdc_write.tcl from pamplonita_shift.sdc, for the layout of flow variant eco
# whose netlist pamplonita.v has sha256 d9040c2ad4956d641e8f1bfb113bbe99a609d259632e4a097c804cacba1fb5f0.
# Port delays count from the clock edge at the clock port, as resolved on that layout's tree: -max at SS
# and -min at FF, rounded outwards to 0.1 ps. Each figure is exact at its own corner only, because the tree's
# arrival differs between SS and FF. The budgets count from a register near the mean clock arrival:
#   clk: mean arrival 231.2 ps at SS and 135.5 ps at FF, register u_slot_map.leave_slots[255]$_SDFF_PN0_/CLK at SS and u_slot_map.leave_slot_q[5]$_DFF_P_/CLK at FF
#   ring_clk: mean arrival 65.7 ps at SS and 38.9 ps at FF, register u_ring_node.held_age[6]$_SDFFE_PP0P_/CLK at SS and u_ring_node.held_data[13]$_DFFE_PP_/CLK at FF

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
# The tester launches scan_in and strobes scan_out within the first 40% of the shift period: scan_in arrives
# up to 2.0 ns after an edge, and scan_out must be valid 2.0 ns after the edge that launched it, 3.0 ns
# before the next.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock clk -max 2249.8 $core_scan_in
set_input_delay -clock clk -min 125.1 $core_scan_in
set_output_delay -clock clk -max 2750.3 $core_scan_out
set_output_delay -clock clk -min -125.2 $core_scan_out
set_input_delay -clock ring_clk -max 2072.3 [get_ports {scan_in[8]}]
set_input_delay -clock ring_clk -min 35.5 [get_ports {scan_in[8]}]
set_output_delay -clock ring_clk -max 2927.8 [get_ports {scan_out[8]}]
set_output_delay -clock ring_clk -min -35.6 [get_ports {scan_out[8]}]

# Functional ports
# Their data is not captured while scan_en is high. They keep the functional budgets, which the neighbours
# also meet while they shift, so that no port is left without a delay.
set stream_inputs [get_ports {fast_tvalid fast_tlast fast_tdata[*] slow_tvalid slow_tlast slow_tdata[*] pos_tready}]
set stream_outputs [get_ports {fast_tready slow_tready pos_tvalid pos_tlast pos_tdata[*]}]
set_input_delay -clock clk -max 625.8 $stream_inputs
set_input_delay -clock clk -min 125.1 $stream_inputs
set_output_delay -clock clk -max 126.3 $stream_outputs
set_output_delay -clock clk -min -125.2 $stream_outputs

set link_inputs [get_ports {mig_out_credit mig_in_valid mig_in_data[*]}]
set link_outputs [get_ports {mig_out_valid mig_out_data[*] mig_in_credit}]
set_input_delay -clock clk -max 767.8 $link_inputs
set_input_delay -clock clk -min 125.1 $link_inputs
set_output_delay -clock clk -max 268.3 $link_outputs
set_output_delay -clock clk -min -125.2 $link_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -clock ring_clk -max 2072.3 $ring_inputs
set_input_delay -clock ring_clk -min 35.5 $ring_inputs
set_output_delay -clock ring_clk -max 1927.8 $ring_outputs
set_output_delay -clock ring_clk -min -35.6 $ring_outputs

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
