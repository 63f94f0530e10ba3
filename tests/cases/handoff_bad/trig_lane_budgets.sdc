# trig_lane port budgets at the clk pin, mode func
create_clock -name clk -period 941 [get_ports clk]
set_input_delay -clock clk -max 745.7 [get_ports smp_valid]
set_output_delay -clock clk -max 195.3 [get_ports vio_valid]
