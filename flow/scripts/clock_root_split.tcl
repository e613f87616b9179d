# Splits a clock-tree buffer that drives more than eight tree buffers, the kit's
# fanout limit (run R4's clkbuf_0_tck_regs; trial CS1, runs/records/r5.rst).
# Sourced after the tree is built, ahead of timing repair.
# Sourced inside a procedure by the flow: shared variables are global.

proc clock_root_split {} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf* [$inst getName]] } {
      continue
    }
    set out [$inst findITerm X]
    if { $out == "NULL" || [$out getNet] == "NULL" } {
      continue
    }
    set net [$out getNet]
    set loads {}
    foreach term [$net getITerms] {
      if { $term == $out } { continue }
      lappend loads $term
    }
    if { [llength $loads] <= 8 } {
      continue
    }
    set tree 1
    foreach term $loads {
      if { ![string match clkbuf* [[$term getInst] getName]] } { set tree 0 }
    }
    if { !$tree } {
      utl::warn FLW 71 "clock_root_split: [$inst getName] drives [llength $loads] pins, not all tree buffers; left as it is"
      continue
    }
    set groups [expr { int(ceil([llength $loads] / 8.0)) }]
    set size [expr { int(ceil([llength $loads] / double($groups))) }]
    set sorted [lsort -integer -index 0 [lmap term $loads {
      set box [[$term getInst] getBBox]
      list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $term
    }]]
    set cell [[$inst getMaster] getName]
    for { set g 0 } { $g < $groups } { incr g } {
      set group [lrange $sorted [expr { $g * $size }] [expr { ($g + 1) * $size - 1 }]]
      set x [expr { [tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group] }]
      set y [expr { [tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group] }]
      set pins [lmap item $group {
        set term [lindex $item 2]
        get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
      }]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "[$inst getName]_split$g" -net_name "[$net getName]_split$g"
    }
    utl::info FLW 72 "clock_root_split: [$inst getName] ([llength $loads] tree buffers) split into $groups groups"
    incr split
  }
  return $split
}
clock_root_split
