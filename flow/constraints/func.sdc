# Penticton-ECC functional mode

# Read the mean-arrival helpers
# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold scan and the reset bypass off
# Both are static in functional operation. The shift mode times the scan enable as a signal at 10 ns, and
# test mode is a constant in either mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros further
# The SRAM views exist only at the typical corner, so their delays carry 10% in place of a slow or fast view.
set typical_only_macros [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late 1.10 -cell_delay $typical_only_macros

# Find the mean clock arrivals
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]
set core_half_period 454.5
set register_half_period 5000

# DFI read and write data, south edge
set dfi_inputs [get_ports {dfi_rddata_valid_pc* dfi_rddata_pc*}]
set dfi_outputs [get_ports {dfi_wrdata_en_pc* dfi_wrdata_pc*}]
set_input_delay {*}$core_clock -max 320 $dfi_inputs
set_input_delay {*}$core_clock -min 0 $dfi_inputs
set_output_delay {*}$core_clock -max 320 $dfi_outputs
set_output_delay {*}$core_clock -min 0 $dfi_outputs

# Fabric read return and write data, north edge
set fabric_inputs [get_ports {fab_rd_ready_pc* fab_wr_valid_pc* fab_wr_data_pc*}]
set fabric_outputs [get_ports {fab_rd_valid_pc* fab_rd_data_pc* fab_rd_tag_pc* fab_rd_poison_pc* fab_rd_class_pc* fab_wr_ready_pc*}]
set_input_delay {*}$core_clock -max 450 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max 450 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# Scheduler tag, retry and release links, west edge
set scheduler_inputs [get_ports {sch_rd_valid_pc* sch_rd_tag_pc* sch_rd_retry_pc* sch_retry_ready_pc*}]
set scheduler_outputs [get_ports {sch_rd_ready_pc* sch_retry_valid_pc* sch_retry_tag_pc* sch_done_valid_pc* sch_done_tag_pc*}]
set_input_delay {*}$core_clock -max 410 $scheduler_inputs
set_input_delay {*}$core_clock -min 0 $scheduler_inputs
set_output_delay {*}$core_clock -max 410 $scheduler_outputs
set_output_delay {*}$core_clock -min 0 $scheduler_outputs

# Register port, east edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan chains, west edge
# Chain 15 holds the reg_clk registers, chains 0 to 14 the clk registers.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $core_half_period $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_half_period $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max $register_half_period [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max $register_half_period [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]

# Scan enable, west edge
# It is a constant here. The flow frees it after the tree is built, so that hold repair sees its paths.
set_input_delay {*}$core_clock -max $core_half_period [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Bound the asynchronous resets
# Each reset is asserted asynchronously and reaches the registers only through its synchronizer, so it gets
# a delay bound of one core period from the pin in place of a budget, and no hold check.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Bound the register port crossing
# reg_clk and clk are asynchronous. The request and done flags pass two-flop synchronizers, and the address,
# data and read data are held stable while their flag is up, so each path needs only a bound of one core
# period on its data delay, and no hold check.
set register_domain [all_registers -clock reg_clk]
set core_domain [all_registers -clock clk]
set_max_delay 909 -ignore_clock_latency -from $register_domain -to $core_domain
set_max_delay 909 -ignore_clock_latency -from $core_domain -to $register_domain
set_false_path -hold -from $register_domain -to $core_domain
set_false_path -hold -from $core_domain -to $register_domain
