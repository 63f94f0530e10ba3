# trig_lane port budgets at the clk pin, mode shift
create_clock -name clk -period 10000 [get_ports clk]
set_input_delay -clock clk -max 5275.2 [get_ports smp_valid]
set_output_delay -clock clk -max 4724.8 [get_ports vio_valid]
