# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 1876 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# functional mode
# Functional mode holds scan_en low, so the scan muxes pass functional data,
# the lane clock gates follow their enables and the SRAMs can be selected.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" pix*]
set_load 10 [get_ports -filter "direction == output" label*]
set_load 6 [get_ports -filter "direction == output" ahb_*]
set_load 10 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# pixel streams, west edge
set pixel_inputs [get_ports -filter "direction == input" pix*]
set pixel_outputs [get_ports -filter "direction == output" pix*]
set_input_delay {*}$core -max 380 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs
set_output_delay {*}$core -max 380 $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs

# label streams, east edge
set label_inputs [get_ports -filter "direction == input" label*]
set label_outputs [get_ports -filter "direction == output" label*]
set_input_delay {*}$core -max 420 $label_inputs
set_input_delay {*}$core -min 0 $label_inputs
set_output_delay {*}$core -max 420 $label_outputs
set_output_delay {*}$core -min 0 $label_outputs

# ahb-lite slave on hclk, south edge
set bus_inputs [get_ports -filter "direction == input" ahb_*]
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1000 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 1000 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# scan chains
# Chain 15 holds the hclk flip-flops and the other chains the clk flip-flops,
# so each pair of scan ports is timed on the clock of its chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 470 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 470 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n and hrst_n are asynchronous at the pins and reach only the first
# stages of two-flip-flop synchronizers, so they carry no input delay. Each is
# bounded to one clk period instead, and has no hold check.
set reset_inputs [get_ports {rst_n hrst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# crossings between clk and hclk
# The clocks are asynchronous. Every path between their registers ends on a
# synchronizer or on data that a synchronized handshake holds steady, so each
# is bounded to one clk period whatever the clock latencies, without hold.
set core_registers [all_registers -clock clk]
set fabric_registers [all_registers -clock hclk]
set_max_delay 941 -ignore_clock_latency -from $core_registers -to $fabric_registers
set_max_delay 941 -ignore_clock_latency -from $fabric_registers -to $core_registers
set_false_path -hold -from $core_registers -to $fabric_registers
set_false_path -hold -from $fabric_registers -to $core_registers

# design rules
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]
