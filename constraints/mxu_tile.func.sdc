# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN ENABLE
# Functional mode holds the scan enable low. The scan inputs' hold checks stay in place, so the flow
# still repairs hold on the paths from each flop to the next one's scan input.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
# The clock port's driving cell is left out when the tile's timing views are written, because
# write_timing_model would count it into every arc of the views.
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
if {![info exists ::env(TILE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every data port is registered at the tile's edge, so the top keeps most of the period for the 300 um
# between its network or gather registers and the tile. 900 ps outside leaves 320 ps for the port
# register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 900 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 900 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
