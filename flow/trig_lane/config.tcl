# trig_lane flow settings

# Design
set design trig_lane
set rtl_fallback {rtl/common/trig_pkg.sv rtl/common/trig_clock_gate.sv rtl/lane/*.sv}
set sdc flow/sdc/trig_lane.sdc
set clock_port clk
set clock_period 941

# Synthesis
set vts {LVT RVT SLVT}
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_clock_pin clk

# Floorplan: cells, taps and SRAMs over the core, width twice the height
# The outline is frozen with the RTL at the size that 53% utilization gave.
set die_size {171.072 86.940}
set core_utilization 0.53
set core_aspect 2.0
set core_margin 1.08

# Placed cell area over the synthesized, scan flops included, from the trial placement
set place_growth 1.04

# SRAMs and pins
set macro_halo 2.0
set sram_channel 12.0
set pin_layer M5

# Scan
set scan_chains 2
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_sync_pattern {}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25
set min_clock_layer M4
set clock_rc_layer M5

# Clock tree buffers, by drive
set clock_buffers {8 12}

# Clock-pin slew at the typical corner, ps
set clock_slew_limit 60

# Placement and repair
set place_density 0.62
set screen_width 30.0
set screen_density 45
set hold_margin 6
set setup_margin 0
