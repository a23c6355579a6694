# SPEED GRADE swd_x4_128
# The four-lane part's functional constraints with the core clock at 7.8125 ns (128 MHz). Only the
# period and the bounds of one core period differ from the block's; every port budget stays in ns.

# CLOCKS
create_clock -name clk_core -period 7.8125 [get_ports clk_core]
create_clock -name clk_reg -period 20.000 [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds both test pins at 0. The layout flow reads this file without these two
# lines, so that the shift paths through scan_en stay timed and get their hold repair.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# CLK_CORE: TRACKER INPUT, WEST
set trk_in [get_ports {trk_valid trk_data[*] trk_tile_start trk_push_last}]
set_input_delay {*}$core -max 3.5 $trk_in
set_input_delay {*}$core -min 0.0 $trk_in
set_output_delay {*}$core -max 3.5 [get_ports trk_ready]
set_output_delay {*}$core -min 0.0 [get_ports trk_ready]

# CLK_CORE: RESULTS, EAST
set res_out [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core -max 4.3 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 4.3 $res_out
set_output_delay {*}$core -min 0.0 $res_out

# CLK_CORE: SRAM BIST, NORTH
set bist_in [get_ports {bist_en bist_bank[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set bist_out [get_ports {bist_active bist_dout[*]}]
set_input_delay {*}$core -max 4.3 $bist_in
set_input_delay {*}$core -min 0.0 $bist_in
set_output_delay {*}$core -max 4.3 $bist_out
set_output_delay {*}$core -min 0.0 $bist_out

# CLK_CORE: SCAN, NORTH
# Scan data does not move in this mode. Chains 0 to 6 and scan_en keep the budget of the BIST pins
# beside them, so that every port stays timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4.3 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.3 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# CLK_REG: REGISTER PORT, NORTH
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 9.0 $reg_in
set_input_delay {*}$reg -min 0.0 $reg_in
set_output_delay {*}$reg -max 9.0 $reg_out
set_output_delay {*}$reg -min 0.0 $reg_out

# CLK_REG: SCAN, NORTH
set_input_delay {*}$reg -max 9.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg -max 9.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously and released through a two-flop synchronizer in their own
# domain, so the pins get a bound of one core period and no hold check.
set resets [get_ports {rst_core_n rst_reg_n}]
set_max_delay 7.8125 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# Every transfer between the clocks passes a two-flop synchronizer or a handshake word that is held
# until it is acknowledged. A bound of one core period keeps the word's skew below the handshake.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
