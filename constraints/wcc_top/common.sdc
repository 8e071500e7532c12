# Top clock and interface constraints
# Times in ps, capacitances in fF. A mode file sets clk_period and its case analysis, then sources this file.

# Functional clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups by edge
set west_inputs [get_ports {wr0_valid wr0_addr[*] wr0_data[*] wr0_strb[*] wr1_valid wr1_addr[*] wr1_data[*] wr1_strb[*]}]
set west_outputs [get_ports {wr0_ready wr1_ready}]
set east_inputs [get_ports {eg_ready sn_req_valid sn_req_addr[*]}]
set east_outputs [get_ports {eg_valid eg_data[*] eg_strb[*] eg_hdr sn_req_ready sn_rsp_valid sn_rsp_hit}]
set north_inputs [get_ports {rst_n tst_scan_in[*] tst_mbist_start tst_mbist_shift}]
set static_inputs [get_ports {tst_scan_mode tst_scan_en tst_mbist_mode}]
set north_outputs [get_ports {tst_scan_out[*] tst_mbist_done tst_mbist_pass tst_mbist_so}]

# Drivers and loads of the cluster
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $west_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $east_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $north_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $static_inputs
set_load 4.0 $west_outputs
set_load 10.0 $east_outputs
set_load 4.0 $north_outputs

# Port budgets from the mean clock arrival
# Flat timing counts them from the mean of the registers of both levels, which the top sees only through the slices'
# figures (flat_mean.tcl). Each budget grows by the distance from the reference register to that mean on the side
# that makes it stricter: an input's latest and an output's earliest arrival by how much later the mean lies, an
# input's earliest and an output's latest by how much earlier.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_constraints [file dirname [file normalize [info script]]]
source [file join $top_constraints slice_clock.tcl]
source [file join $top_constraints flat_mean.tcl]
lassign [wcc_flat_mean_offsets clk $outside] later earlier later_hold earlier_hold

# West edge: write ports
set_input_delay {*}$outside -max [expr {400 + $later}] $west_inputs
set_input_delay {*}$outside -min [expr {0 - $earlier_hold}] $west_inputs
set_output_delay {*}$outside -max [expr {400 + $earlier}] $west_outputs
set_output_delay {*}$outside -min [expr {0 - $later_hold}] $west_outputs

# East edge: egress and snoop
set_input_delay {*}$outside -max [expr {550 + $later}] $east_inputs
set_input_delay {*}$outside -min [expr {0 - $earlier_hold}] $east_inputs
set_output_delay {*}$outside -max [expr {550 + $earlier}] $east_outputs
set_output_delay {*}$outside -min [expr {0 - $later_hold}] $east_outputs

# North edge: test controller and reset
set_input_delay {*}$outside -max [expr {500 + $later}] $north_inputs
set_input_delay {*}$outside -min [expr {0 - $earlier_hold}] $north_inputs
set_output_delay {*}$outside -max [expr {500 + $earlier}] $north_outputs
set_output_delay {*}$outside -min [expr {0 - $later_hold}] $north_outputs

# Static test inputs
# tst_scan_mode, tst_scan_en and tst_mbist_mode are buffered to every slice, never registered, and change only while
# rst_n is held low. Every mode holds them by case analysis, so no mode times them. They still take the north
# budget, which binds in the flow's constraints, where they are left free.
set_input_delay {*}$outside -max [expr {500 + $later}] $static_inputs
set_input_delay {*}$outside -min [expr {0 - $earlier_hold}] $static_inputs
