# ============================================================================
# flat_open.tcl : both levels linked flat in one sta session
# ============================================================================

set flat_failures 0

proc flat_report {name ok text} {
  global flat_failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr flat_failures
  }
}

proc flat_setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc flat_file {name} {
  set path [flat_setting $name]
  if {![file readable $path]} {
    error "$name: $path does not exist"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The partition's own views are skipped, because the partition is read as
# its netlist.
proc flat_read_libraries {} {
  set count 0
  foreach lib [lsort -unique [flat_setting FLAT_LIBS]] {
    if {[string match exm_bank* [file tail $lib]]} {
      continue
    }
    if {![file readable $lib]} {
      error "FLAT_LIBS: $lib does not exist"
    }
    read_liberty $lib
    incr count
  }
  puts "flat: $count Liberty files of corner [flat_setting FLAT_CORNER]"
}

# Partition pins that a path crosses, by direction. The clock pin is left
# out, because it carries the tree and not data.
proc boundary_pins {copies direction} {
  set pins {}
  foreach copy $copies {
    foreach pin [get_pins $copy/*] {
      if {[get_property $pin direction] eq $direction && [get_full_name $pin] ne "$copy/clk"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Leaf instances with no Liberty cell behind them, in either level. Taps,
# fillers and decaps have no Liberty view and no timing, so they are the
# only black boxes allowed.
proc flat_unlinked {} {
  set missing {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
      continue
    }
    set ref [get_property $inst ref_name]
    if {[get_property $inst liberty_cell] in {"" NULL} && ![regexp {^(TAPCELL|FILLER|DECAP)} $ref]} {
      lappend missing "[get_full_name $inst] ($ref)"
    }
  }
  return $missing
}

# A copy that is still a macro, or an instance without a cell, would leave
# paths untimed, so either stops the run.
proc flat_read_netlists {} {
  set bank_netlist [flat_file FLAT_BANK_NETLIST]
  set top_netlist  [flat_file FLAT_TOP_NETLIST]
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design exm
  puts "flat: linked $top_netlist with $bank_netlist"

  set copies [get_cells -filter "ref_name == exm_bank" *]
  set names  [lsort -dictionary [lmap cell $copies {get_full_name $cell}]]
  flat_report link/copies [expr {[llength $names] == 4}] "[llength $names] copies of exm_bank: $names"
  set macros {}
  foreach name $names {
    if {![get_property [get_cells $name] is_hierarchical]} {
      lappend macros $name
    }
  }
  if {![llength $names] || [llength $macros]} {
    error "no netlist of exm_bank behind [expr {[llength $macros] ? $macros : {the top}}]"
  }

  set unlinked [flat_unlinked]
  flat_report link/unlinked [expr {[llength $unlinked] == 0}] \
    [string trim "[llength $unlinked] instances without a cell [lrange $unlinked 0 4]"]
  if {[llength $unlinked]} {
    error "[llength $unlinked] instances are not linked"
  }
  return $names
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A driver whose net reaches no other pin has no wire to annotate, as for
# the dummy loads of the clock tree.
proc flat_has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "report_parasitic_annotation names $name, which is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1}]
}

# The top's SPEF covers its own nets up to the partition pins, and each copy
# takes the partition's SPEF under its own path, which joins them. An empty
# setting leaves that level's wires ideal and fails its item, but the run
# goes on so that the figures can be read. A SPEF that is given must leave
# no driver of its level unannotated, and with both given no net may be
# annotated in part, or the run stops.
proc flat_read_parasitics {copies} {
  set given {}
  foreach {level variable} {exm FLAT_TOP_SPEF exm_bank FLAT_BANK_SPEF} {
    set spef [expr {[info exists ::env($variable)] ? [string trim $::env($variable)] : ""}]
    if {$spef eq ""} {
      flat_report parasitics/$level 0 "no SPEF given, so its wires time as ideal"
      continue
    }
    if {![file readable $spef]} {
      error "$variable: $spef does not exist"
    }
    if {$level eq "exm"} {
      read_spef $spef
    } else {
      foreach copy $copies {
        read_spef -path $copy $spef
      }
    }
    dict set given $level $spef
  }
  if {![dict size $given]} {
    return
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $log -> total_unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $log -> total_partial]} {
    puts $log
    error "report_parasitic_annotation gave no driver counts"
  }

  # Unannotated drivers come first in the listing, then the partial ones.
  set section unannotated
  set unannotated {exm {} exm_bank {}}
  set partial {}
  foreach line [split $log "\n"] {
    if {[string match "Found * partially unannotated*" $line]} {
      set section partial
      continue
    }
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} {
      continue
    }
    if {$section eq "partial"} {
      lappend partial $pin
      continue
    }
    set level exm
    foreach copy $copies {
      if {[string match $copy/* $pin]} {
        set level exm_bank
      }
    }
    dict lappend unannotated $level $pin
  }

  set stop 0
  dict for {level spef} $given {
    set pins {}
    foreach pin [dict get $unannotated $level] {
      if {[flat_has_load $pin]} {
        lappend pins $pin
      }
    }
    flat_report parasitics/$level [expr {[llength $pins] == 0}] [string trim \
      "[llength $pins] drivers of this level unannotated by [file tail $spef] [lrange $pins 0 4]"]
    if {[llength $pins]} {
      set stop 1
    }
  }
  if {[dict size $given] == 2} {
    flat_report parasitics/joined [expr {[llength $partial] == 0}] \
      [string trim "[llength $partial] drivers annotated in part [lrange $partial 0 4]"]
    if {[llength $partial]} {
      set stop 1
    }
  }
  if {$stop} {
    error "the parasitics do not cover the netlists"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's SDC of the mode is read after the parasitics, with the tree
# taken as built, so that port delays count from the mean clock arrival.
# The partition's macro derates follow it.
proc flat_read_constraints {} {
  set sdc [flat_file FLAT_SDC]
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  if {[regexp -line {^.*(not found|matches nothing|no match).*$} $log line]} {
    error "$sdc names objects that do not exist: $line"
  }
  set_propagated_clock [all_clocks]
  flat_read_macro_derates
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock pin
      puts "flat: port delays on $clock count from $pin"
    }
  }
}

# Macro derates of an SDC, as {edge factor pattern} triples
proc flat_sdc_macro_derates {sdc} {
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  set derates {}
  foreach line $lines {
    if {[regexp {^\s*set_timing_derate\s+(-early|-late)\s+([0-9.]+)\s+-cell_delay\s+\[get_lib_cells\s+(\S+)\]\s*$} \
           $line -> edge factor pattern]} {
      lappend derates [list $edge $factor $pattern]
    }
  }
  return $derates
}

# The macros of the partition carry the derates of the partition's own SDC
# of the mode, which the top's SDC does not name. Every macro in the flat
# design must then have 10% early and late, as in its own level's sign-off.
proc flat_read_macro_derates {} {
  set bank_sdc [flat_file FLAT_BANK_SDC]
  set applied [flat_sdc_macro_derates $bank_sdc]
  foreach derate $applied {
    lassign $derate edge factor pattern
    set cells [get_lib_cells -quiet $pattern]
    if {![llength $cells]} {
      error "$bank_sdc: the derate on $pattern matches no Liberty cell"
    }
    set_timing_derate $edge $factor -cell_delay $cells
  }
  set derates [concat [flat_sdc_macro_derates [flat_file FLAT_SDC]] $applied]

  set masters {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
      continue
    }
    # A partition read as its view carries its own derates
    set cell [get_property $inst liberty_cell]
    if {$cell in {"" NULL} || [string match asap7sc7p5t* [get_name [get_property $cell library]]]
        || [get_name $cell] eq "exm_bank"} {
      continue
    }
    dict incr masters [get_full_name $cell]
  }
  set missing {}
  set given {}
  dict for {master count} $masters {
    set early 1.0
    set late  1.0
    foreach derate $derates {
      lassign $derate edge factor pattern
      if {[string match $pattern $master]} {
        if {$edge eq "-early"} {
          set early $factor
        } else {
          set late $factor
        }
      }
    }
    lappend given "[file tail $master] x$count $early/$late"
    if {$early > 0.90 || $late < 1.10} {
      lappend missing [file tail $master]
    }
  }
  flat_report derate/macros [expr {[dict size $masters] > 0 && [llength $missing] == 0}] \
    [string trim "[dict size $masters] macro masters, early/late [join $given {, }]\
      [expr {[llength $missing] ? "under 10%: $missing" : ""}]"]
  if {![dict size $masters] || [llength $missing]} {
    error "the macros are not all derated by 10%"
  }
}

# OpenSTA passes no rising edge through an ICG cell whose SE is held at 1,
# so in shift mode every register behind a clock gate would go untimed.
# The constant is therefore moved from scan_en to the SE pins of the scan
# flops, and the gates pass the clock as they do in silicon with SE high.
# The port delays were already set against the mean of the ungated
# registers, which is close enough for the 4 ns budgets of that mode.
proc flat_open_clock_gates {} {
  set flops {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $flops
  puts "flat: scan_en held at 1 on [llength $flops] scan flops, clock gates left open"
}

# Register clock pins that no rising clock edge reaches.
proc flat_check_clocks {} {
  set missing {}
  set count 0
  foreach pin [all_registers -clock_pins] {
    incr count
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend missing [get_full_name $pin]
    }
  }
  flat_report clocks/edges [expr {[llength $missing] == 0}] [string trim \
    "[llength $missing] of $count register clock pins see no rising clock edge [lrange $missing 0 4]"]
}

# A routed level's tree drives at most a few dozen sinks from one net. A
# net with more register clock pins than the limit shows a level that was
# read before its clock tree was built, whose arrivals mean nothing.
set flat_leaf_limit 64

proc flat_check_tree {} {
  global flat_leaf_limit
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict incr sinks [get_full_name [get_nets -of_objects $pin]]
  }
  set widest ""
  set most 0
  dict for {net count} $sinks {
    if {$count > $most} {
      set most $count
      set widest $net
    }
  }
  flat_report clocks/tree [expr {$most <= $flat_leaf_limit}] \
    "at most $most register clock pins on one net ($widest, limit $flat_leaf_limit)"
}

proc flat_open_design {} {
  flat_read_libraries
  set copies [flat_read_netlists]
  flat_read_parasitics $copies
  return $copies
}

proc flat_open_timing {} {
  flat_read_constraints
  if {[flat_setting FLAT_MODE] eq "shift"} {
    flat_open_clock_gates
  }
  flat_check_clocks
  flat_check_tree
}

proc flat_open {} {
  set copies [flat_open_design]
  flat_open_timing
  return $copies
}
