# Celle-ALF functional mode

# Times are in ps and loads in fF, the units of the cell libraries.

# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# hold scan off
set_case_analysis 0 [get_ports scan_en]

# drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {gate_grant gate_final0* gate_final1* csr_ack csr_rdata*}]

# derate cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so their delays get twice the margin of the cells, and
# their setup times a late margin as well.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -late 1.10 -cell_check $macros

# count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival pclk]

# west sample inputs
set west_inputs [get_ports {in0_valid in0_data* in0_sao_* in0_alf_on in0_first in1_valid in1_data* in1_sao_* in1_alf_on in1_first}]
set west_outputs [get_ports {in0_ready in1_ready}]
set_input_delay {*}$core -max 355 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 355 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# east results
set east_inputs [get_ports {out0_ready out1_ready}]
set east_outputs [get_ports {out0_valid out0_data* out0_band_end out0_picture_end out1_valid out1_data* out1_band_end out1_picture_end}]
set_input_delay {*}$core -max 400 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 400 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# north dependency gate
set gate_inputs [get_ports {gate_req gate_slot gate_parity gate_row*}]
set gate_outputs [get_ports {gate_grant gate_final0* gate_final1*}]
set_input_delay {*}$core -max 490 $gate_inputs
set_input_delay {*}$core -min 0 $gate_inputs
set_output_delay {*}$core -max 490 $gate_outputs
set_output_delay {*}$core -min 0 $gate_outputs

# north register port
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$port -max 1600 $csr_inputs
set_input_delay {*}$port -min 0 $csr_inputs
set_output_delay {*}$port -max 1600 $csr_outputs
set_output_delay {*}$port -min 0 $csr_outputs

# south scan ports, half the period of each chain's clock
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 444.5 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 444.5 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$port -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$port -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[16]}]

# resets, half a period of their own clock
set_input_delay {*}$core -max 444.5 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$port -max 2000 [get_ports prst_n]
set_input_delay {*}$port -min 0 [get_ports prst_n]

# Both resets assert asynchronously and reach their two-stage reset synchronizers. Bound the paths
# to the synchronizers to one period of their own clock and drop their hold check, which the
# synchronizers make moot.
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports rst_n] -to [all_registers -async_pins]
set_max_delay -ignore_clock_latency 4000 -from [get_ports prst_n]
set_false_path -hold -from [get_ports prst_n]

# rst_n also gates in0_ready and in1_ready, so that no transfer is taken at an edge at which it is
# low. Those two paths keep the reset's input budget above and the ready pins' output budget, so a
# fall that reaches the pin within 444.5 ps of an edge holds both ready pins low at the next edge.

# The start requests, busy levels and core reset status pass through two-flop synchronizers, and the
# geometry is held while the start request that qualifies it is up. Bound each crossing to one core
# period so that a value is never older than one cycle when the other side samples it.
set_max_delay -ignore_clock_latency 889 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
