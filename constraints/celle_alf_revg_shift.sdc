# Celle-ALF scan shift mode

# Times are in ps and loads in fF, the units of the cell libraries.

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# shift with both resets held inactive
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports prst_n]

# Hold the scan flops' own select at 1, not scan_en, so that every flop shifts from SI while the
# clock gates' test enables stay free. OpenSTA passes no rising edge through the kit's ICG once its
# SE is held at 1, which would leave the registers behind the gates unclocked.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]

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

# core ports, scan_en and chains 0 to 15, half a shift period
set core_inputs {scan_en in0_valid in0_data* in0_sao_* in0_alf_on in0_first in1_valid in1_data* in1_sao_* in1_alf_on in1_first out0_ready out1_ready gate_req gate_slot gate_parity gate_row*}
set core_outputs {in0_ready in1_ready out0_valid out0_data* out0_band_end out0_picture_end out1_valid out1_data* out1_band_end out1_picture_end gate_grant gate_final0* gate_final1*}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 5000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

# register port and chain 16, half a shift period
set port_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata* scan_in[16]}]
set port_outputs [get_ports {csr_ack csr_rdata* scan_out[16]}]
set_input_delay {*}$port -max 5000 $port_inputs
set_input_delay {*}$port -min 0 $port_inputs
set_output_delay {*}$port -max 5000 $port_outputs
set_output_delay {*}$port -min 0 $port_outputs

# No chain crosses between the clocks, but the functional crossings stay in the netlist. Bound them
# to one shift period, as in the functional mode, and leave their hold to the synchronizers.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
