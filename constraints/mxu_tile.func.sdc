# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICALS
# The clock port has no driving cell, because write_timing_model would add it to every arc of the
# tile's views.
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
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

# SCAN ENABLE
# scan_en is left free in this mode so that the flow also repairs hold on the shift paths. It switches
# only between shift and capture, which run on the 10 ns test clock, so its paths get eight core cycles
# for setup.
set_multicycle_path 8 -setup -from [get_ports scan_en]
# The hold check of scan_en stays at the launch edge.
set_multicycle_path 7 -hold -from [get_ports scan_en]
