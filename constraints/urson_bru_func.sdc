# Urson-BRU functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 941.176 [get_ports clk]

# Register port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable held off in functional mode
# scan_en is 0 whenever the block runs at speed: in use, and in the capture
# cycles of a scan test. Its change is timed in the shift mode, at the
# tester's clock, within the scan port budget.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Triangle and schedule streams
set core_clock [at_mean_arrival clk]
set stream_inputs [get_ports {tri_valid tri_vertices[*] tri_slot[*] tri_last sched_valid sched_desc[*]}]
set stream_outputs [get_ports {tri_ready sched_ready}]
set_input_delay {*}$core_clock -max 380 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 380 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Node writes to L1
set node_inputs [get_ports node_ready]
set node_outputs [get_ports {node_valid node_data[*] node_byte_en[*] node_addr[*]}]
set_input_delay {*}$core_clock -max 470 $node_inputs
set_input_delay {*}$core_clock -min 0 $node_inputs
set_output_delay {*}$core_clock -max 470 $node_outputs
set_output_delay {*}$core_clock -min 0 $node_outputs

# Register port
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 1800 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 1800 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan chains 0 to 6 on the core clock, chain 7 on the register clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 376.470 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 376.470 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 1600 [get_ports scan_in[7]]
set_input_delay {*}$register_clock -min 0 [get_ports scan_in[7]]
set_output_delay {*}$register_clock -max 1600 [get_ports scan_out[7]]
set_output_delay {*}$register_clock -min 0 [get_ports scan_out[7]]

# Scan enable, which reaches both domains
set_input_delay {*}$core_clock -max 376.470 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$register_clock -max 1600 -add_delay [get_ports scan_en]
set_input_delay {*}$register_clock -min 0 -add_delay [get_ports scan_en]

# Raw resets, each into its own reset synchronizer
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]

# Crossing bound: one core period, shorter than the two-stage synchronizer
# latency in either domain, so qualified words settle before their enable.
set crossing_bound 941.176

# The core reset pin is asynchronous and reaches only the first stage of its
# synchronizer: bound its skew to that stage and drop the hold check.
set core_reset_stage [get_pins core_reset_sync.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage

# The register-port reset pin is asynchronous in the same way.
set register_reset_stage [get_pins reg_reset_sync.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to $register_reset_stage
set_false_path -hold -from [get_ports reg_rst_n] -to $register_reset_stage

# Every synchronizer of the start, snapshot and core-reset handshakes samples
# a register of the other clock at its first stage: bound the path, no hold.
set handshake_stages [get_pins regs.*_crossing.*_sync.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $handshake_stages
set_false_path -hold -to $handshake_stages

# The core captures the copy of the configuration words taken at a start's
# launch, only after its synchronized request. The copy changes only at the
# next launch, which waits until the core's answer to the previous start has
# returned to zero, a start held across a register reset included: bound, no hold.
set configuration_sources [get_cells {regs.launch_node_base[* regs.launch_leaf_count[* regs.launch_parent_count[*}]
set configuration_captures [get_cells regs.cfg_*]
set_max_delay $crossing_bound -ignore_clock_latency -from $configuration_sources -to $configuration_captures
set_false_path -hold -from $configuration_sources -to $configuration_captures

# The captured core results are held until the next snapshot and are read in
# the register domain only after the synchronized acknowledge: bound, no hold.
set snapshot_words [get_cells regs.captured_*]
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot_words -to [get_cells regs.reg_rdata*]
set_false_path -hold -from $snapshot_words -to [get_cells regs.reg_rdata*]
