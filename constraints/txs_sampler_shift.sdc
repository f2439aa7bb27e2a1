# Perdita-TXS scan shift mode

set_units -time ps -capacitance fF

set core_period 10000.0
set ring_period 10000.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model is characterized at the typical corner only, so its own arcs get
# 10% each way in place of the 5% that the corner libraries carry.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Hold the scan enable asserted
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Request interface, west
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Result interface, west
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set result_outputs [get_ports {out_valid out_data[*] out_tag[*] out_miss}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# Fill interface, north
set fill_inputs [get_ports {fill_valid fill_data[*] fill_addr[*] fill_cmd[*]}]
set_input_delay {*}$core -max [expr {0.55 * $core_period}] $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Configuration ring, south
set ring_inputs [get_ports {ring_in_data[*] ring_in_shift ring_in_commit}]
set_input_delay {*}$ring -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_shift ring_out_commit}]
set_output_delay {*}$ring -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports, chains 0 to 29 on core_clk and 30 to 31 on ring_clk
set core_chains {}
for {set chain 0} {$chain < 30} {incr chain} { lappend core_chains $chain }
set core_scan_in [get_ports [lmap chain $core_chains { string cat scan_in \[ $chain \] }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat scan_out \[ $chain \] }]]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set ring_scan_in [get_ports {scan_in[30] scan_in[31]}]
set ring_scan_out [get_ports {scan_out[30] scan_out[31]}]
set_input_delay {*}$ring -max [expr {0.50 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max [expr {0.50 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# Asynchronous resets
# With test_mode high the logic is held out of reset, and the pins pass the
# synchronizers only to the gates of the ready, valid and ring strobe outputs
# and of the ring's strobe inputs. The tester holds them steady while it
# shifts, so they are bounded by one shift period, and their hold checks are
# dropped because they never change next to a shift edge.

# Give the resets a delay without a clock, so that only the bounds below time them
set_input_delay 0 [get_ports {core_rst_n ring_rst_n}]
# Bound core_rst_n to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Drop the hold check of core_rst_n
set_false_path -hold -from [get_ports core_rst_n]
# Bound ring_rst_n to one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop the hold check of ring_rst_n
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# Both ports carry the scan clock here, but the chains stay inside one clock,
# so the only paths between the clocks are those of functional mode: into a
# txs_sync_2ff first stage or the qualified shadow copy. They keep the same
# bound of one period and no hold check.

# Bound ring to core paths to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound core to ring paths to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop hold from ring_clk to core_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop hold from core_clk to ring_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
