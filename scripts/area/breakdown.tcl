# Area by unit and by kind: synthesis as in flow/scripts/synth.tcl, but with
# the hierarchy kept. Before mapping, each unit's adders and multipliers, its
# multiplexers and its tables (ROMs from case statements) are moved into
# submodules of their own, so that their mapped area can be counted apart.
yosys -import

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
if { [info exists ::env(SYNTH_BLACKBOXES)] } {
  foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
    lappend slang_args --blackboxed-module $module
  }
}
if { [info exists ::env(SYNTH_PARAMS)] } {
  foreach param [split [string trim $::env(SYNTH_PARAMS)]] {
    lappend slang_args -G $param
  }
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
hierarchy -check -top $top
yosys proc
yosys memory -nowiden

# coarse synthesis, hierarchy kept
synth -top $top -run :fine
opt -purge
tee -o $reports/coarse.txt stat

# kinds into submodules
setattr -set submod "\"arith\"" t:\$alu t:\$macc t:\$macc_v2 t:\$mul t:\$add t:\$sub t:\$neg t:\$lcu t:\$lt t:\$le t:\$gt t:\$ge
setattr -set submod "\"mux\"" t:\$mux t:\$bwmux t:\$pmux t:\$bmux t:\$shiftx t:\$shift t:\$shl t:\$shr t:\$sshr t:\$demux
setattr -set submod "\"table\"" t:\$mem_v2 t:\$mem
submod

synth -top $top -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set cell_lib [lindex $::env(SYNTH_LIBS) 0]
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constr $reports/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use -constr $constr -D $::env(SYNTH_PERIOD_PS)
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

set stat_libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -q -o $reports/stat.json stat -json {*}$stat_libs
tee -o $reports/stat.txt stat {*}$stat_libs
