# Constraints whose reference pin lies on a register that the netlist lacks
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 5000 -clock [get_clocks clk] -max -reference_pin [get_pins {front.threshold.word_data[124]$_DFF_P_/CLK}] [get_ports smp_valid]
