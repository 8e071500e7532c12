# Clock and ports of the one-slice top

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation as in the sign-off constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk a}]
set_input_delay 100 -clock clk [get_ports a]
set_output_delay 100 -clock clk [get_ports y]
