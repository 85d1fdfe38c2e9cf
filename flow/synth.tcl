yosys -import

set top $::env(FLOW_TOP)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set platform $::env(FLOW_PLATFORM)
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs {}
set stat_args [list -liberty $stdcell_lib]
foreach macro $::env(FLOW_MACROS) {
  lappend macro_libs $platform/lib/${macro}_slow_1p08V_125C.lib
  lappend stat_args -liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}

# Cells that synthesis must never pick. The two latch gates are placed by the RTL only, so that every
# gate keeps its test enable on scan_en, and dfrbp_2 is barred by the platform.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# READ
read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib {*}$macro_libs
set blackboxes {}
foreach macro $::env(FLOW_MACROS) {
  lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(FLOW_RTL)
hierarchy -check -top $top
setattr -unset init

# GENERIC SYNTHESIS
# The hierarchy stays until mapping is done, so that cells can be counted by unit.
synth -top $top -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Registers keep their RTL names, which the constraints and the equivalence proof rely on.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# REGISTERS
techmap -map $platform/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
# The ABC script maps for delay and sizes, but buffers nothing: placement repairs fanout and wire
# load with real distances, and the cell count stays free of buffers that repair would remove.
set abc_script $results/abc.script
set script [open $abc_script w]
puts $script "strash\n&get -n\n&st\n&dch\n&nf\n&st\n&syn2\n&if -g -K 6\n&synch2\n&nf\n&put\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $script
set constraint [open $results/abc.constr w]
puts $constraint "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $constraint
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args -constr $results/abc.constr -D $::env(FLOW_PERIOD_PS)
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# COUNT BY UNIT
tee -q -o $reports/synth_units.txt stat {*}$stat_args -top $top

# FLATTEN
flatten
opt_clean -purge
splitnets
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
