# Hold ends that the repair leaves, padded one by one
#
# repair_timing pads a short path where it leaves its first cells, and a port input whose
# short path to one register shares its input buffer with a long path to another has nowhere
# there to take the delay: the repair gives up on such an end (ports with a minimum input delay
# of 0), or pads the shared net and takes the long path's setup slack. Here each end under the
# margin gets one delay buffer at a time in front of the one input pin of its hold path that
# has the most setup slack, the last such pin on a tie, so that only paths through that pin are
# slowed. A pin is taken only with more setup slack than the buffer's slow delay and the setup
# margin together. Given start points, only paths from them are padded. Returns the number of
# buffers inserted.

proc pad_hold_ends {hold_margin setup_margin buffer_cell slow_delay most {starts {}}} {
  set from {}
  if {[llength $starts]} {
    set from [list -from $starts]
  }
  set inserted 0
  set refused {}
  while {$inserted < $most} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack {*}$from]
    set chosen ""
    foreach end $ends {
      set end_name [get_full_name [get_property $end endpoint]]
      if {$end_name in $refused} {
        continue
      }
      set best ""
      set best_slack -1e30
      foreach point [lrange [get_property $end points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        # a port net that the repairs must keep, behind its placement buffer
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
          continue
        }
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack >= $best_slack} {
          set best $pin
          set best_slack $setup_slack
        }
      }
      if {$best ne "" && $best_slack > $setup_margin + $slow_delay} {
        set chosen $best
        break
      }
      puts "pad_hold_ends: $end_name, hold [format %.1f [get_property $end slack]]: no pin on its path has setup slack for a buffer"
      lappend refused $end_name
    }
    if {$chosen eq ""} {
      break
    }
    set name [get_full_name $chosen]
    insert_buffer -buffer_cell $buffer_cell -load_pins $name -buffer_name eco_hold -net_name eco_hold
    incr inserted
    puts "pad_hold_ends: buffer before $name, setup slack there [format %.1f $best_slack]"
  }
  puts "pad_hold_ends: $inserted buffers, [llength $refused] ends left unpadded"
  return $inserted
}

# Hold buffers on the worst setup paths
# The flow's hold repair pads some port paths where their short and long branches still share
# cells, so that the long branch carries the delay as well. The repair's hold buffers on the
# setup paths under the limit come out here; the hold repair and pad_hold_ends then put back what
# each hold end needs, away from those paths. Returns the number of buffers removed.
proc unpad_setup_paths {setup_limit} {
  set names {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_limit] {
    foreach point [get_property $end points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {[regexp {^((?:eco_)?hold\d+)/Y$} $pin_name -> name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  puts "unpad_setup_paths: [llength $names] hold buffers on setup paths under $setup_limit ps"
  # remove_buffers with no instance would take out every buffer of the design
  if {[llength $names]} {
    remove_buffers [get_cells $names]
  }
  return [llength $names]
}
