set clk_period 10000

# CLOCKS
# In shift the divider's clock gate is held open by its test enable, so every register is on clk and csr_clk is
# not declared.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift: the registers shift their chains, and test mode holds the synchronizer outputs inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry a wider derate at every corner. The pattern
# takes the weight macros of either width.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*_256x* */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*_256x* */fakeregfile_128x64}]

# PORTS
# The tester drives and samples every port on clk. The resets are held inactive through shift, so they are timed
# here as ordinary inputs.
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

set in_ports [all_inputs -no_clocks]
set_input_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] $in_ports
set_input_delay {*}$clk_arrival -min 0 $in_ports
set_output_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] [all_outputs]
set_output_delay {*}$clk_arrival -min 0 [all_outputs]
