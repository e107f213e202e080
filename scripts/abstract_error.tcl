# ============================================================================
# abstract_error.tcl : partition views against flat timing at the boundary
# ============================================================================

source [file join [file dirname [info script]] flat_open.tcl]

set step   [flat_setting ABSTRACT_STEP]
set folder [flat_setting ABSTRACT_DIR]
set count  [flat_setting ABSTRACT_COUNT]
set probe  [flat_setting ABSTRACT_PROBE]

# Setup is judged at SS and hold at FF, in mode func.
set checks {SS {setup max} FF {hold min}}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# The top's netlist with each copy of the partition as its Liberty view.
proc open_views {} {
  set bank_lib [flat_file ABSTRACT_BANK_LIB_[flat_setting FLAT_CORNER]]
  flat_read_libraries
  read_liberty $bank_lib
  puts "abstract: the partition's view $bank_lib"

  read_verilog [flat_file FLAT_TOP_NETLIST]
  link_design exm
  set copies {}
  foreach cell [get_cells -filter "ref_name == exm_bank" *] {
    lappend copies [get_full_name $cell]
  }
  set copies [lsort -dictionary $copies]
  flat_report views/copies [expr {[llength $copies] == 4}] "[llength $copies] copies of exm_bank: $copies"
  set unlinked [flat_unlinked]
  flat_report views/unlinked [expr {[llength $unlinked] == 0}] \
    [string trim "[llength $unlinked] instances without a cell [lrange $unlinked 0 4]"]

  read_spef [flat_file FLAT_TOP_SPEF]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $log]} {
    error "report_parasitic_annotation gave no driver counts"
  }
  set missing {}
  foreach line [split $log "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} {
      continue
    }
    if {[flat_has_load $pin]} {
      lappend missing $pin
    }
  }
  flat_report views/parasitics [expr {[llength $missing] == 0}] [string trim \
    "[llength $missing] drivers unannotated by [file tail [flat_setting FLAT_TOP_SPEF]] [lrange $missing 0 4]"]

  flat_read_constraints
  flat_check_clocks
  return $copies
}

# The top's end of a path: the register or the port.
proc top_object {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return "port [get_full_name $pin]"
  }
  return "cell [get_full_name [get_cells -of_objects $pin]]"
}

proc object_of {key} {
  lassign $key kind name
  if {$kind eq "port"} {
    return [get_ports $name]
  }
  return [get_cells $name]
}

# The copy that holds a leaf pin, or "" for the top's own.
proc copy_of {name copies} {
  foreach copy $copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return ""
}

# The partition pin that a path crosses. With the views it is a point of
# the path. Flat, it is a hierarchical pin with no vertex of its own, so it
# is found on the top's net beside the crossing.
proc crossed_pin {end boundary copies} {
  set previous ""
  foreach point [get_property $end points] {
    set pin  [get_property $point pin]
    set name [get_full_name $pin]
    if {[dict exists $boundary $name]} {
      return $name
    }
    if {$previous ne ""} {
      set inside  [copy_of $name $copies]
      set outside [copy_of [get_full_name $previous] $copies]
      if {$inside ne $outside} {
        set top_pin [expr {$inside eq "" ? $pin : $previous}]
        set copy    [expr {$inside eq "" ? $outside : $inside}]
        set found {}
        foreach other [get_pins -quiet -of_objects [get_nets -of_objects $top_pin]] {
          set other_name [get_full_name $other]
          if {[dict exists $boundary $other_name] && [string match $copy/* $other_name]} {
            lappend found $other_name
          }
        }
        if {[llength $found] != 1} {
          error "the crossing at $name meets [llength $found] pins of $copy"
        }
        return [lindex $found 0]
      }
    }
    set previous $pin
  }
  return ""
}

# A path is named by its partition pin and by its register or port at the
# top, which both views and flat timing share.
proc path_key {end direction boundary copies} {
  set crossed [crossed_pin $end $boundary $copies]
  if {$crossed eq ""} {
    error "a path from [get_full_name [get_property $end startpoint]] crosses no partition pin"
  }
  if {$direction eq "into"} {
    return [list $direction [top_object [get_property $end startpoint]] $crossed]
  }
  return [list $direction $crossed [top_object [get_property $end endpoint]]]
}

proc worst_through {direction side key} {
  if {$direction eq "into"} {
    lassign $key -> top pin
    set ends [find_timing_paths -path_delay $side -from [object_of $top] -through [get_pins $pin] \
      -group_path_count 1 -endpoint_path_count 1]
  } else {
    lassign $key -> pin top
    set ends [find_timing_paths -path_delay $side -through [get_pins $pin] -to [object_of $top] \
      -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

proc open_side {side} {
  if {$side eq "views"} {
    return [open_views]
  }
  return [flat_open]
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# rank: the worst paths of this side's own timing.
proc rank_step {side corner} {
  global count folder checks
  set copies [open_side $side]
  lassign [dict get $checks $corner] check delay
  set file [open $folder/${side}_$corner.keys w]
  foreach {direction pin_direction} {into input out_of output} {
    set pins [boundary_pins $copies $pin_direction]
    set boundary {}
    foreach pin $pins {
      dict set boundary [get_full_name $pin] 1
    }
    set ends [find_timing_paths -path_delay $delay -through $pins \
      -group_path_count [expr {4 * $count}] -endpoint_path_count 1 -sort_by_slack]
    set kept {}
    foreach end $ends {
      set key [path_key $end $direction $boundary $copies]
      if {![dict exists $kept $key]} {
        dict set kept $key [get_property $end slack]
      }
    }
    set ranked [lrange [lsort -real -stride 2 -index 1 $kept] 0 [expr {2 * $count - 1}]]
    flat_report rank/$side/$corner/$direction [expr {[llength $ranked] == 2 * $count}] \
      "[expr {[llength $ranked] / 2}] $check paths through [llength $pins] partition pins"
    foreach {key slack} $ranked {
      puts $file [list $key $slack]
    }
  }
  close $file
}

# measure: every path that either side ranked, on this side's timing.
proc measure_step {side corner} {
  global folder checks probe
  set keys {}
  foreach other {views flat} {
    set path $folder/${other}_$corner.keys
    if {![file readable $path]} {
      error "$path does not exist"
    }
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[string trim $line] ne ""} {
        dict set keys [lindex $line 0] 1
      }
    }
    close $file
  }
  set copies [open_side $side]
  lassign [dict get $checks $corner] check delay
  set file [open $folder/${side}_$corner.slacks w]
  set lost 0
  foreach key [dict keys $keys] {
    set end [worst_through [lindex $key 0] $delay $key]
    if {$end eq ""} {
      puts "abstract: no $check path for $key"
      incr lost
      puts $file [list $key none]
      continue
    }
    puts $file [list $key [get_property $end slack]]
  }
  close $file
  flat_report measure/$side/$corner [expr {$lost == 0}] \
    "[dict size $keys] paths timed, $lost without a constrained path"

  # The partition's views set no slew limit on their inputs, so a slow edge
  # at a partition pin shows in no check of the top. It is listed against
  # the 320 ps limit of the kit's cells.
  if {$side eq "views"} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [boundary_pins $copies input] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > 320.0} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "abstract: slew at partition inputs at %s up to %.1f ps (%s), %d pins over 320 ps" \
      $corner $worst $worst_pin $over]
  }

  # The probes' paths in full, for the breakdown of an error
  set index 0
  foreach pin $probe {
    incr index
    if {[get_pins -quiet $pin] eq ""} {
      flat_report probe/$side/$corner 0 "$pin is no pin of this netlist"
      continue
    }
    report_checks -path_delay $delay -through [get_pins $pin] -group_path_count 1 \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 \
      > $folder/probe${index}_${side}_$corner.rpt
  }
}

proc read_slacks {path} {
  if {![file readable $path]} {
    error "$path does not exist"
  }
  set file [open $path]
  set slacks {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      dict set slacks [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
  return $slacks
}

proc path_name {key} {
  lassign $key direction first second
  if {$direction eq "into"} {
    return "[lindex $first 1] -> $second"
  }
  return "$first -> [lindex $second 1]"
}

# report: the table, one item per path, and the verdict.
proc report_step {} {
  global folder checks
  set bound [flat_setting ABSTRACT_BOUND_PS]
  set table [open $folder/abstract_error.txt w]
  puts $table "Partition views against flat timing, mode func, abstract error bound $bound ps"
  puts $table "views: [flat_setting ABSTRACT_BANK_LIB_SS] at SS, [flat_setting ABSTRACT_BANK_LIB_FF] at FF"
  puts $table "netlists: [flat_setting FLAT_TOP_NETLIST], [flat_setting FLAT_BANK_NETLIST]"
  puts $table "parasitics at SS: [flat_setting FLAT_TOP_SPEF], [flat_setting FLAT_BANK_SPEF]"
  puts $table [format "%-6s %-7s %-70s %9s %9s %9s" check side path views flat error]
  dict for {corner entry} $checks {
    lassign $entry check delay
    set views [read_slacks $folder/views_$corner.slacks]
    set flat  [read_slacks $folder/flat_$corner.slacks]
    set rows {}
    dict for {key view_slack} $views {
      if {![dict exists $flat $key]} {
        error "flat timing has no slack for [path_name $key]"
      }
      lappend rows [list $key $view_slack [dict get $flat $key]]
    }
    foreach direction {into out_of} {
      set sorted {}
      foreach row $rows {
        lassign $row key view_slack flat_slack
        if {[lindex $key 0] ne $direction} {
          continue
        }
        set order [expr {[string is double -strict $flat_slack] ? $flat_slack : -1e9}]
        lappend sorted [list $order $row]
      }
      foreach pair [lsort -real -index 0 $sorted] {
        lassign [lindex $pair 1] key view_slack flat_slack
        set name [path_name $key]
        if {![string is double -strict $view_slack] || ![string is double -strict $flat_slack]} {
          flat_report $check/$corner/$name 0 "views $view_slack, flat $flat_slack: a side has no path"
          puts $table [format "%-6s %-7s %-70s %9s %9s %9s" $check $direction $name $view_slack $flat_slack --]
          continue
        }
        set error [expr {$view_slack - $flat_slack}]
        puts $table [format "%-6s %-7s %-70s %9.1f %9.1f %+9.1f" $check $direction $name \
          $view_slack $flat_slack $error]
        flat_report $check/$corner/$name [expr {abs($error) <= $bound}] [format \
          "views %.1f ps, flat %.1f ps, error %+.1f ps (at most %s)" $view_slack $flat_slack $error $bound]
      }
    }
  }
  close $table
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
  file mkdir $folder
  switch -- $step {
    rank    { rank_step [flat_setting ABSTRACT_SIDE] [flat_setting FLAT_CORNER] }
    measure { measure_step [flat_setting ABSTRACT_SIDE] [flat_setting FLAT_CORNER] }
    report  { report_step }
    default { error "unknown step $step" }
  }
} message]} {
  puts "FAIL abstract_error: $message"
  puts $::errorInfo
  puts "ABSTRACT ERROR FAIL"
  exit 1
}

if {$flat_failures} {
  puts "ABSTRACT ERROR FAIL ($flat_failures failed, $step)"
  exit 1
}
puts "ABSTRACT ERROR PASS ($step)"
exit 0
