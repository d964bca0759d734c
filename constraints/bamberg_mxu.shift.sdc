source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks shift at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram comes with a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
# The clock ports' driving cell is left out when the top's timing views are written, because
# write_timing_model would count it into every arc of the views.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(TOP_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [get_ports {ld_ready cmd_ready}]
set_load 5 [get_ports {res_valid res_last res_data[*] ring_out_valid ring_out_data[*] scan_out[*]}]

# CORE PORTS
# Every port is budgeted at 40% of the shift period. Chains 0 to 15 shift on clk and chain 16 on
# ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports [concat {ld_valid ld_last ld_data[*] cmd_valid cmd_data[*] res_ready rst_n} \
  $core_scan_in]]
set core_outputs [get_ports [concat {ld_ready cmd_ready res_valid res_last res_data[*]} $core_scan_out]]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CLOCK CROSSINGS
# The clocks stay asynchronous in shift mode, and the crossings keep the bounds of the functional
# mode: one core period of wire and logic delay into each synchronizer's first stage
# (u_sync_request, u_sync_ack, u_sync_core_reset) and out of the ring node's holding register,
# which is quasi-static. Hold checks between unrelated edges are dropped.
set ring_to_core_sync [get_pins u_ring/u_sync_request/first_stage*/D]
set core_to_ring_sync [get_pins {u_ring/u_sync_ack/first_stage*/D u_ring/u_sync_core_reset/first_stage*/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_sync
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_sync
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring_sync
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_sync

# Holding register of the ring node into the core domain, quasi-static while a transfer is busy
set seed_holding [get_cells {u_ring/hold_seed* u_ring/hold_tile*}]
set_max_delay 1250 -ignore_clock_latency -from $seed_holding -to [get_clocks clk]
set_false_path -hold -from $seed_holding -to [get_clocks clk]
