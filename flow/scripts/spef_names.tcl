# The block's routed database with every antenna diode's name made plain.
# pin_diodes.tcl builds a diode's name from its SRAM's instance name, and a
# name such as gen_mem\[3\] leaves backslashes before underscores there
# ("macro_diode_u_sbuf_gen_mem\_3\__u_mem_u_macro_A_BIST_MEN"), which no SPEF
# reader takes (run R12: STA-1670 at the ECO's first extraction). Such names
# lose their backslashes; nothing else changes.
read_db $::env(TDEC_ODB_IN)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [string match *_diode_* $name] && [string first "\\" $name] >= 0 } {
    set plain [string map {"\\" ""} $name]
    if { [[ord::get_db_block] findInst $plain] != "NULL" } {
      utl::error FLW 90 "spef_names: $plain exists already"
    }
    $inst rename $plain
    incr renamed
  }
}
utl::info FLW 91 "spef_names: $renamed diode names made plain"
write_db $::env(TDEC_ODB_OUT)
