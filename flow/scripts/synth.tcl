# Synthesis of one level: read_slang, flatten below the level, map to the kit's cells.
# Hardened levels below are black boxes; macros come from Liberty.
yosys -import

proc env_or { name } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return ""
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# cells and macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module [split [string trim [env_or SYNTH_BLACKBOXES]]] {
  lappend slang_args --blackboxed-module $module
}
foreach param [split [string trim [env_or SYNTH_PARAMS]]] {
  lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
hierarchy -check -top $top

# read_slang gives a black box's instances the variables of the box's own
# generate loops as parameters (the tile's g_shadow loop gave every tile a
# parameter i), which the flow's netlist reader refuses. The hardened levels
# have no parameters, so every one is taken off.
foreach module [split [string trim [env_or SYNTH_BLACKBOXES]]] {
  tee -q -o $reports/blackbox_cells.il dump t:$module
  set handle [open $reports/blackbox_cells.il]
  set text [read $handle]
  close $handle
  foreach {line name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
  select -assert-none t:$module r:* %i
}

# Arrays of registers become one register per element, named as in the RTL
# (NAME[element][bit]), before synth's memory passes can merge neighbouring
# elements into wide words. Widened, the matched filter's 122-entry delay line
# became two 576-bit words, so that its register entry_q[1][0] was the RTL's
# entry_q[64][0]: sign-off's rtl check (run R1) then paired registers of the
# same name that hold different elements, and failed 312 of them.
yosys proc
yosys memory -nowiden

# coarse synthesis, flat below the level
synth -top $top -flatten -run :fine
opt -purge

# Kogge-Stone carry lookahead, as in the kit flow, for the adders at 7.3 ns
synth -top $top -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Registers take the names of their outputs, so that equivalence and the
# scan and timing scripts find them by their RTL names.
splitnets
yosys rename -wire {t:$_*DFF*}

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
set cell_lib [lindex $::env(SYNTH_LIBS) 0]
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# ABC_SCRIPT names the mapping script; else ABC_AREA selects the kit flow's
# area script, which maps for delay on this kit.
set constr $reports/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle
if { [env_or ABC_SCRIPT] ne "" } {
  set abc_script $::env(ABC_SCRIPT)
} elseif { $::env(ABC_AREA) } {
  set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
} else {
  set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
}
# SYNTH_WIRE_LOAD pins ABC's wire-load table. The kit's selection goes by the
# whole level's area, and the block's netlist lies at the edge between "30k"
# and "50k": a copy of the Liberty for ABC alone, in the reports folder, drops
# the selection and makes the named table the default.
set abc_lib $cell_lib
if { [env_or SYNTH_WIRE_LOAD] ne "" } {
  set abc_lib $reports/abc_wire_load.lib
  set in [open $cell_lib]
  set lib_out [open $abc_lib w]
  set replaced 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^\s*default_wire_load_selection\s*:} $line] } {
      continue
    }
    if { [regexp {^(\s*)default_wire_load\s*:} $line -> indent] } {
      set line "${indent}default_wire_load : \"$::env(SYNTH_WIRE_LOAD)\";"
      incr replaced
    }
    puts $lib_out $line
  }
  close $in
  close $lib_out
  if { $replaced != 1 } {
    error "synth.tcl: $cell_lib has $replaced default_wire_load lines, not 1"
  }
}
abc -script $abc_script -liberty $abc_lib {*}$dont_use -constr $constr -D $::env(SYNTH_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports and netlist
tee -o $reports/check.txt check
set stat_libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -o $reports/stat.txt stat {*}$stat_libs
tee -q -o $reports/stat.json stat -json {*}$stat_libs
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out
