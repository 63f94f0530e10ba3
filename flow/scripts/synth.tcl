# Synthesis

yosys -import
source flow/scripts/asap7.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/config.tcl
file mkdir $build/reports

# Read cells, clock gate and SRAMs as black boxes
set libs [kit_libs $vts ss]
foreach lib [concat $libs [macro_libs $macro_masters]] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Elaborate and flatten
read_slang --top $design --ignore-assertions -D SYNTHESIS {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design
synth -top $design -flatten -booth -extra-map +/choices/kogge-stone.v -noabc
opt_clean -purge

# Name flops after their registers, bit by bit
splitnets
yosys rename -wire {t:$_*FF*}
opt_clean -purge

# Map flops to types that have a scan twin
set flop_lib [lindex [kit_libs [lindex $vts 0] ss] end]
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay at the clock period, in the first flavour alone
setundef -zero
set liberty_args [concat {*}[lmap lib [kit_libs [lindex $vts 0] ss] { list -liberty $lib }]]
abc -D $clock_period {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
set suffix [dict get $vt_suffix [lindex $vts 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
insbuf -buf BUFx2_ASAP7_75t_$suffix A Y
check -assert -mapped

# Report and write
set macro_args [concat {*}[lmap lib [macro_libs $macro_masters] { list -liberty $lib }]]
tee -o $build/reports/synth_stat.txt stat {*}[concat {*}[lmap lib $libs { list -liberty $lib }]] {*}$macro_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
