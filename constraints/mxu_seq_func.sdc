# The period in ps comes from CLK_PERIOD_PS, which the ECO revision sets to 1110. The base revision keeps 1150.
set clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1150}]
set csr_period [expr {2 * $clk_period}]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]

# csr_clk is clk through the divider's clock gate, which passes every second pulse, so it is high for one clk
# high phase in every two clk periods. It is declared on the gate's output pin. The gate cell has timing arcs from
# its clock pin alone, so the clock's latency cannot be traced through the toggle register that drives the enable.
create_generated_clock -name csr_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins {u_clock_divider.u_clock_gate.u_icg/GCLK}]

set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $csr_period}] [get_clocks csr_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk csr_clk}]

# MODE
# Functional operation holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set csr_arrival [at_mean_arrival csr_clk]

# WEST: WEIGHT STREAM AND TILE REQUESTS
set in_ports [get_ports -filter "direction == input" wt_*]
set out_ports [get_ports -filter "direction == output" wt_*]
set_input_delay {*}$clk_arrival -max [expr {0.55 * $clk_period}] $in_ports
set_input_delay {*}$clk_arrival -min 0 $in_ports
set_output_delay {*}$clk_arrival -max [expr {0.55 * $clk_period}] $out_ports
set_output_delay {*}$clk_arrival -min 0 $out_ports

# NORTH: INSTRUCTION LINK
set in_ports [get_ports -filter "direction == input" inst_*]
set out_ports [get_ports -filter "direction == output" inst_*]
set_input_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] $in_ports
set_input_delay {*}$clk_arrival -min 0 $in_ports
set_output_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] $out_ports
set_output_delay {*}$clk_arrival -min 0 $out_ports

# NORTH: AXI4-LITE ON CSR_CLK
set in_ports [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid
                       csr_araddr[*] csr_rready}]
set out_ports [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*]
                        csr_rresp[*] csr_irq}]
set_input_delay {*}$csr_arrival -max [expr {0.50 * $csr_period}] $in_ports
set_input_delay {*}$csr_arrival -min 0 $in_ports
set_output_delay {*}$csr_arrival -max [expr {0.50 * $csr_period}] $out_ports
set_output_delay {*}$csr_arrival -min 0 $out_ports

# NORTH: DIVIDER PHASE ON CLK
set_output_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] [get_ports csr_clk_phase]
set_output_delay {*}$clk_arrival -min 0 [get_ports csr_clk_phase]

# NORTH: SCAN
set_input_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]

# SOUTH: UNIFIED-BUFFER COMMANDS
set in_ports [get_ports -filter "direction == input" ub_*]
set out_ports [get_ports -filter "direction == output" ub_*]
set_input_delay {*}$clk_arrival -max [expr {0.45 * $clk_period}] $in_ports
set_input_delay {*}$clk_arrival -min 0 $in_ports
set_output_delay {*}$clk_arrival -max [expr {0.45 * $clk_period}] $out_ports
set_output_delay {*}$clk_arrival -min 0 $out_ports

# EAST: WEIGHT ROWS AND ARRAY COMMANDS
set in_ports [get_ports -filter "direction == input" arr_*]
set out_ports [get_ports -filter "direction == output" arr_*]
set_input_delay {*}$clk_arrival -max [expr {0.40 * $clk_period}] $in_ports
set_input_delay {*}$clk_arrival -min 0 $in_ports
set_output_delay {*}$clk_arrival -max [expr {0.40 * $clk_period}] $out_ports
set_output_delay {*}$clk_arrival -min 0 $out_ports

# RESETS
# Both resets are budgeted on clk, because the divider's own synchronizer on clk reads them too.
set_input_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] [get_ports {rst_n csr_aresetn}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {rst_n csr_aresetn}]

# The reset pins are asynchronous and reach only the asynchronous pins of their synchronizers. Release there is
# bounded to one clk period from the pin, in place of the recovery check after the tree. Assertion is not timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n csr_aresetn}]
# Assertion may come at any time, so there is no removal check on it.
set_false_path -hold -from [get_ports {rst_n csr_aresetn}]
