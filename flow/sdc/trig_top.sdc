# trig_top constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "trig_top.sdc: unknown mode $mode"
}

# Define the clock
set period [dict get {func 941 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan enable per mode
# The flow sets flow_scan_free to leave scan_en unset, so that shift paths get hold repair too.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
} else {
  # scan_en holds still in operation and switches only between shifts at 10 ns, so its setup to the scan
  # flops and clock gates is left to the shift mode while the flow works at 941 ps. Its hold check stays.
  set_false_path -setup -from [get_ports scan_en]
}

# Drive and load every port
# Timing views leave the clock undriven, because the view would otherwise
# count the driver into every arc.
set driven [all_inputs]
if {[info exists ::timing_view] && $::timing_view} {
  set driven [lsearch -all -inline -not -exact $driven [get_ports clk]]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival
# Sign-off times each corner in a session of its own and counts from the register nearest that corner's mean. The
# flow's sessions hold both corners, where at_mean_arrival would take the register nearest both means at once, so
# the flow names the corner whose session it follows (flow_budget_corner, flow/trig_top/config.tcl).
source /opt/signoff/sdc.tcl
if {[info exists ::flow_budget_corner]} {
  set outside [flow_reference clk $::flow_budget_corner]
} else {
  set outside [at_mean_arrival clk]
}

# Bound the reset
# rst_n is asynchronous and feeds only the two-flop synchroniser, whose second stage resolves the release.
# Bound its flight to the synchroniser to one period and drop the hold check, which has no clock to refer to.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Sample buses
set samples [get_ports {smp*_data[*] smp*_valid}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $samples
set_input_delay {*}$outside -min 0 $samples

# Command link
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Readout bus
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports rdo_ready]
set_input_delay {*}$outside -min 0 [get_ports rdo_ready]
set readout [get_ports {rdo_data[*] rdo_valid rdo_last rdo_tag[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $readout
set_output_delay {*}$outside -min 0 $readout

# Trigger
set trigger [get_ports {trg_valid trg_lanes[*] trg_kind[*] trg_time[*]}]
set_output_delay {*}$outside -max [expr {0.45 * $period}] $trigger
set_output_delay {*}$outside -min 0 $trigger

# Scan
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
