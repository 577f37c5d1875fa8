# CLOCKS
# Shift and capture run both clocks at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports noc_flit_*]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Core ports, west edge, and chains 0 to 6
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric ports, east edge, and chain 7
set fabric_inputs [get_ports {noc_credit scan_in[7]}]
set fabric_outputs [get_ports {noc_flit_* scan_out[7]}]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Scan enable reaches the flops and clock gates of both clocks.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# RESETS
# As in function mode, the asynchronous reset ports count their outside budget from the clock source.
set_input_delay -clock core_clk -max 4000 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk -max 4000 [get_ports fabric_rst_n]
set_input_delay -clock fabric_clk -min 0 [get_ports fabric_rst_n]

# Each reset port is asynchronous and reaches only its two synchronizers, which assert at once and release on the clock. Its arrival, the budget outside included, is bounded to the port budget and one fabric period instead of being timed against either clock.
set reset_pins [get_pins {u_core_reset.u_first/RESETN u_core_reset.u_second/SETN u_core_reset_fabric.u_first/RESETN u_core_reset_fabric.u_second/SETN u_fabric_reset.u_first/RESETN u_fabric_reset.u_second/SETN u_fabric_reset_core.u_first/RESETN u_fabric_reset_core.u_second/SETN}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] -to $reset_pins
# Removal at the synchronizers is no hazard, because the release is sampled again by their second stage.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}] -to $reset_pins

# CLOCK DOMAIN CROSSINGS
# The row pointers cross in Gray code and the clear flag as a level, each into a two-flop synchronizer, so only the skew across the bus is bounded, to one fabric period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_write_pointer_sync.stage1*/D}]
# The same bound holds for the read pointer and the clear flag going back to the core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins {u_read_pointer_sync.stage1*/D u_framer_clean_sync.stage1*/D}]
# The synchronizers' first stages have no hold relation to the other domain's clock. Their own domain's reset path keeps its hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_write_pointer_sync.stage1*/D}]
# Likewise for the read pointer and the clear flag going back to the core.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_read_pointer_sync.stage1*/D u_framer_clean_sync.stage1*/D}]
