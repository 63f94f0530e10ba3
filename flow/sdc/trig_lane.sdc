# trig_lane constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "trig_lane.sdc: unknown mode $mode"
}

# Clock
set period [dict get {func 941 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# scan_en is 0 in operation and 1 while the chains shift. The flow sets
# flow_scan_free to leave it unset, so that shift paths get hold repair too.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Drive and load
# Timing views leave the clock undriven, because the view would otherwise
# count the driver into every arc.
set_load 5 [all_outputs]
set_load 5 [all_inputs]
set driven [all_inputs]
if {[info exists ::timing_view] && $::timing_view} {
  set driven [lsearch -all -inline -not -exact $driven [get_ports clk]]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach sram {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Port budgets
# Every lane port is registered next to its pin, and so is the top's end of
# it. The lane's share of each path is what its registered pins take, from the
# mean flop to the pin or from the pin to the register, with setup
# uncertainty, plus 10 ps, rounded up to a whole percent: 29% of the period
# for inputs and 24% for outputs. The rest goes outside: an input delay of
# 71% (668.1 ps at 941 ps) and an output delay of 76% (715.2 ps). The
# derivation and its figures are in the Boracite-TRIG specification, section
# Port budgets. Scan ports take 40%, as at the top's pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lane_inputs [get_ports {rst_n smp_* cfg_valid cfg_write cfg_addr* cfg_wdata* frz_* rdo_start rdo_mem rdo_pull}]
set lane_outputs [get_ports {cfg_rvalid cfg_rdata* vio_* rdo_valid rdo_last rdo_data*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

set lane_input_share 0.71
set lane_output_share 0.76
set_input_delay {*}$outside -max [expr {$lane_input_share * $period}] $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max [expr {$lane_output_share * $period}] $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

set_input_delay {*}$outside -max [expr {0.40 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
