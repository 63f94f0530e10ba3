# Constraints left as the project writes them, with the sign-off procedure file still sourced
create_clock -name clk -period 941 [get_ports clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 470.5 [get_ports smp_valid]
