# ============================================================================
# view_ocv.tcl : partition OCV derates carried into a timing view
# ============================================================================

# write_timing_model sets the SDC's derates aside while it characterises
# (OpenSTA's model maker swaps them out with the port delays and loads), so
# a view holds the partition's delays underated. The top derates the view's
# delay arcs with its own SDC but never its setup and hold constraints, so
# those are moved here by the partition's own derated figures.

# ----------------------------------------------------------------------------
# Figures from the partition's timing
# ----------------------------------------------------------------------------

# The model's constraint at each data input and input edge, worst over
# every check that the edge reaches: setup is the arrival less the capture
# latency plus the library setup, hold the latency less the arrival plus
# the library hold. Values are in ps.
proc input_check_figures {min_max} {
  set figures [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set worst ""
      foreach end [find_timing_paths -${edge}_from $port -path_delay $min_max \
                     -group_path_count 8 -endpoint_path_count 1] {
        if {[$end is_output_delay] || ![$end is_check] && ![$end is_gated_clock]} {
          continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin  [$end margin]
        if {$min_max eq "max"} {
          set figure [expr {$arrival - $latency + $margin}]
        } else {
          set figure [expr {$latency - $arrival + $margin}]
        }
        if {$worst eq "" || $figure > $worst} {
          set worst $figure
        }
      }
      if {$worst ne ""} {
        dict set figures [list $name $edge] [sta::time_sta_ui $worst]
      }
    }
  }
  return $figures
}

# The earliest or latest arrival at each output and output edge after the
# clock edge, in ps.
proc output_arrivals {min_max} {
  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $min_max \
                     -group_path_count 1 -endpoint_path_count 1] {
        dict set arrivals [list $name $edge] [sta::time_sta_ui [$end data_arrival_time]]
      }
    }
  }
  return $arrivals
}

# The session as write_timing_model sees it: no loads on the outputs, every
# port timed from the ideal clock edge.
proc model_context {} {
  set_load 0 [all_outputs]
  set_input_delay 0 -clock [get_clocks clk] [all_inputs -no_clocks]
  set_output_delay 0 -clock [get_clocks clk] [all_outputs]
}

# ----------------------------------------------------------------------------
# Model edits
# ----------------------------------------------------------------------------

# The clock-to-output delay tables of a model, keyed by pin and table, with
# the line of each.
proc model_output_tables {lines} {
  set found [dict create]
  set pin ""
  set type ""
  set table ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : ([a-z_]+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*values\(} $line] && $table ne ""} {
      if {$type in {rising_edge falling_edge}} {
        dict set found [list $pin $table] $index
      }
      set table ""
    }
    incr index
  }
  return $found
}

proc shift_values {line shift} {
  if {![regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
    error "abstract: cannot read the values in '$line'"
  }
  set shifted {}
  foreach number [split $numbers ,] {
    lappend shifted [format %.5f [expr {[string trim $number] + $shift}]]
  }
  return "$head[join $shifted ,]$tail"
}

# Moves each constraint of the side (max for setup and recovery, min for
# hold and removal) by the derated figure less the underated one. The
# underated figure must give the model's own value back, which shows that
# the same worst check was found.
proc derate_constraints {lines side derated underated} {
  set types [expr {$side eq "max" ? {setup_rising recovery_rising} : {hold_rising removal_rising}}]
  set moved 0
  set worst 0.0
  dict for {key index} [model_constraints $lines] {
    lassign $key pin related type table
    if {$type ni $types} {
      continue
    }
    set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
    if {![dict exists $derated [list $pin $edge]] || ![dict exists $underated [list $pin $edge]]} {
      error "abstract: no $side check found from $pin ($edge) for its $type constraint"
    }
    set line [lindex $lines $index]
    if {![regexp {values\("([^"]+)"\)} $line -> value]} {
      error "abstract: cannot read the $type constraint of $pin"
    }
    set base [dict get $underated [list $pin $edge]]
    if {abs($base - $value) > 0.01} {
      error "abstract: $pin $edge $type is $value ps in the model and $base ps underated"
    }
    set shift [expr {[dict get $derated [list $pin $edge]] - $base}]
    lset lines $index [shift_values $line $shift]
    set worst [expr {max($worst, abs($shift))}]
    incr moved
  }
  return [list $lines $moved $worst]
}

# Moves every clock-to-output table from the latest arrival, which the
# model maker writes, to the earliest.
proc earliest_outputs {lines earliest latest} {
  set moved 0
  dict for {key index} [model_output_tables $lines] {
    lassign $key pin table
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {![dict exists $earliest [list $pin $edge]] || ![dict exists $latest [list $pin $edge]]} {
      error "abstract: no clocked path found to $pin ($edge)"
    }
    set shift [expr {[dict get $earliest [list $pin $edge]] - [dict get $latest [list $pin $edge]]}]
    lset lines $index [shift_values [lindex $lines $index] $shift]
    incr moved
  }
  return [list $lines $moved]
}

proc mark_view {lines text} {
  set index [lsearch -regexp $lines {^\s*comment\s*:}]
  if {$index < 0} {
    error "abstract: the model has no comment line to mark"
  }
  lset lines $index [regsub {:.*$} [lindex $lines $index] ": \"VIEW_OCV 1: $text\";"]
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}
