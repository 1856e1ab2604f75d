# Rila-GRS top, mode func

# Clocks
set core_period 941.176
set bus_period [expr {2 * $core_period}]

create_clock -name clk -period $core_period [get_ports clk]

# axi_clk is divided from clk outside the block and rises on every second clk edge, so it
# is defined on its own port with exactly twice the period and the same phase
create_clock -name axi_clk -period $bus_period [get_ports axi_clk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $bus_period}] [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Skew between the clock ports. The chip can deliver axi_clk up to 20 ps
# early or late against clk at the ports, so every path between the two
# clocks carries that much more uncertainty in both directions, for setup
# and for hold, at every corner.
set port_skew 20
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup [expr {0.03 * $bus_period + $port_skew}]
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup [expr {0.03 * $core_period + $port_skew}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold [expr {8 + $port_skew}]
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold [expr {8 + $port_skew}]

# Test controls
# Hold test_mode low so that both clock multiplexers pass clk and axi_clk. The
# multiplexer outputs get no generated clocks: only one clock passes each of
# them in either mode, and two generated clocks on one pin stop the tree builder.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that scan flops take their data inputs and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival axi_clk]

# Calorimeter links
set_input_delay {*}$core -max 376 [get_ports {cal_data[*] cal_valid[*]}]
set_input_delay {*}$core -min 0 [get_ports {cal_data[*] cal_valid[*]}]

# Track bus
set_input_delay {*}$core -max 329 [get_ports {trk_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {trk_in[*]}]
set_output_delay {*}$core -max 329 [get_ports {trk_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {trk_out[*]}]

# Sorted lists
set list_ports [get_ports {list_data[*] list_valid[*] list_first[*]}]
set_output_delay {*}$core -max 423 $list_ports
set_output_delay {*}$core -min 0 $list_ports

# AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" {s_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_*}]
set_input_delay {*}$bus -max 941 $axi_inputs
set_input_delay {*}$bus -min 0 $axi_inputs
set_output_delay {*}$bus -max 941 $axi_outputs
set_output_delay {*}$bus -min 0 $axi_outputs

# Resets, half a period of their own clock
set_input_delay {*}$core -max [expr {$core_period / 2}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$bus -max [expr {$bus_period / 2}] [get_ports axi_rst_n]
set_input_delay {*}$bus -min 0 [get_ports axi_rst_n]

# Scan chains, a fifth of a core period. The chain ends can be the flops of
# tiles 0 and 7, 550 um from the pins, and nothing reads them in func.
set_input_delay {*}$core -max [expr {0.2 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.2 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
