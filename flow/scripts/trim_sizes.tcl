# Trim round of the block's ECO: larger sizes of the cells on the worst paths
# under a margin, each move judged on sign-off's extraction. After a move the
# slow corner's extraction is read again, so that no touched net is judged by
# the placement estimate that the repair uses (Makefile, the block's ECO). A
# move stays if it raises its endpoint's slack by 5 ps or more and lowers no
# worst slack; else the cell gets its old size back.

# tdec_trim_sizes MARGIN SPEF LIMIT: at most LIMIT moves; returns their count
proc tdec_trim_sizes { margin spef limit } {
  set block [ord::get_db_block]
  set tried [dict create]
  set moves 0
  while { $moves < $limit } {
    # endpoint names first: the timer's path objects do not outlive an edit
    set ends {}
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                   -slack_max $margin -sort_by_slack] {
      lappend ends [get_full_name [$end pin]]
    }
    set moved 0
    foreach end_name $ends {
      set end_pin [get_pins -quiet $end_name]
      if { $end_pin == "" } {
        set end_pin [sta::find_pin $end_name]
      }
      set cells {}
      foreach path_end [sta::find_timing_paths -path_delay max -to $end_pin -group_path_count 1 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
          if { [sta::pin_direction $pin] != "output" || [$pin is_top_level_port] } {
            continue
          }
          lappend cells [get_full_name [$pin instance]]
        }
      }
      # from the endpoint back
      foreach name [lreverse $cells] {
        set inst [$block findInst $name]
        if { $inst == "NULL" || [$inst isDoNotTouch] } {
          continue
        }
        set master [[$inst getMaster] getName]
        if { ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]
             || [regexp {df|dl|lgcp|sighold|fill|decap|antenna|tie} $base] } {
          continue
        }
        foreach larger {2 4 8 16} {
          if { $larger <= $size || [dict exists $tried $name/$larger] } {
            continue
          }
          set cell [get_lib_cells -quiet */${base}_$larger]
          if { $cell == "" || [get_property [lindex $cell 0] dont_use] } {
            continue
          }
          dict set tried $name/$larger 1
          set slack [get_property $end_pin slack_max]
          # the timer's own unit is the second
          set worst [expr { [sta::worst_slack_cmd max] * 1e9 }]
          replace_cell $name [lindex $cell 0]
          read_spef -corner slow $spef
          set new_slack [get_property $end_pin slack_max]
          set new_worst [expr { [sta::worst_slack_cmd max] * 1e9 }]
          if { $new_slack >= $slack + 0.005 && $new_worst >= $worst - 0.0001 } {
            utl::info FLW 90 [format "trim: %s %s to %s: %s %.3f to %.3f ns, worst %.3f to %.3f ns" \
                                $name $master ${base}_$larger $end_name $slack $new_slack $worst $new_worst]
            incr moves
            set moved 1
            break
          }
          replace_cell $name [lindex [get_lib_cells */$master] 0]
          read_spef -corner slow $spef
        }
        if { $moved } {
          break
        }
      }
      if { $moved } {
        break
      }
    }
    if { !$moved } {
      break
    }
  }
  return $moves
}
