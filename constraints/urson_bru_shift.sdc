# Urson-BRU scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the tester rate
create_clock -name clk -period 5000 [get_ports clk]

# Register port clock at the tester rate
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is timed in this mode
# A tester or a top-level scan controller drives scan_en like any other scan
# port, so no case analysis holds it: its change is timed to every scan flop's
# SE pin and every clock gate's test pin, within the scan port budget below.
# It is 1 for the whole shift, and 0 in the capture cycles between shifts,
# whose paths the functional mode times at speed.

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

# Every port has 40% of its clock's period during shift
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]
set port_budget 2000

# Core clock ports, with scan chains 0 to 6
set core_inputs [get_ports {tri_valid tri_vertices[*] tri_slot[*] tri_last sched_valid sched_desc[*] node_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {tri_ready sched_ready node_valid node_data[*] node_byte_en[*] node_addr[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $port_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $port_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register clock ports, with scan chain 7
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$register_clock -max $port_budget $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max $port_budget $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan enable, which reaches the scan flops and clock gates of both domains
# Its change is set up against each clock's own registers, with that clock's
# port budget from the mean clock arrival at its registers.
set_input_delay {*}$core_clock -max $port_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$register_clock -max $port_budget -add_delay [get_ports scan_en]
set_input_delay {*}$register_clock -min 0 -add_delay [get_ports scan_en]

# Each clock's registers and clock gates are timed against the input delay on
# their own clock. The same change, set up against the other clock, crosses
# between the two clocks, which stay asynchronous during shift (see the
# crossings below): it is bounded at one shift period from that clock's edge,
# with no hold check, like the other crossings.
set shift_bound 5000
set_max_delay $shift_bound -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] \
  -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
set_max_delay $shift_bound -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] \
  -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]

# Raw resets, each into its own reset synchronizer
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]

# Crossing bound: one functional core period, as in functional mode, because
# the crossing paths are the same wires.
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

# The two clocks stay asynchronous during shift. Every synchronizer of the
# start, snapshot and core-reset handshakes samples a register of the other
# clock at its first stage: bound the path, no hold.
set handshake_stages [get_pins regs.*_crossing.*_sync.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $handshake_stages
set_false_path -hold -to $handshake_stages

# The copy of the configuration words taken at a start's launch crosses to
# the core only under the synchronized start request, and changes only at the
# next launch, after the core's answer has returned to zero: bound, no hold.
set configuration_sources [get_cells {regs.launch_node_base[* regs.launch_leaf_count[* regs.launch_parent_count[*}]
set configuration_captures [get_cells regs.cfg_*]
set_max_delay $crossing_bound -ignore_clock_latency -from $configuration_sources -to $configuration_captures
set_false_path -hold -from $configuration_sources -to $configuration_captures

# The captured core results cross to the register domain only under the
# synchronized snapshot acknowledge: bound, no hold.
set snapshot_words [get_cells regs.captured_*]
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot_words -to [get_cells regs.reg_rdata*]
set_false_path -hold -from $snapshot_words -to [get_cells regs.reg_rdata*]
