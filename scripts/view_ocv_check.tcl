# ============================================================================
# view_ocv_check.tcl : partition view against its own derated timing
# ============================================================================

source [file join [file dirname [info script]] check_report.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc readable {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "$name: $path does not exist"
  }
  return $path
}

set status [catch {

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set corner [setting VIEW_CORNER]
switch -- $corner {
  slow    { set libs [setting SLOW_LIB_FILES] ; set served max }
  fast    { set libs [setting FAST_LIB_FILES] ; set served min }
  default { error "VIEW_CORNER is '$corner', not slow or fast" }
}
set view_lib [readable VIEW_CHECK_LIB]
set bound    [setting VIEW_OCV_BOUND_PS]
set count    [setting VIEW_CHECK_PINS]
puts "view_ocv: $corner view $view_lib"
puts "view_ocv: partition [readable VIEW_CHECK_NETLIST] with [readable VIEW_CHECK_SPEF]"

# The top's global cell derate, which it applies to every delay arc of the
# view and to none of its constraints.
set top_sdc [readable VIEW_CHECK_TOP_SDC]
set file [open $top_sdc]
set text [read $file]
close $file
foreach side {early late} {
  set found [regexp -all -inline -line \
    "^set_timing_derate\\s+-$side\\s+(\[0-9.\]+)\\s+-cell_delay\\s+-net_delay\\s*$" $text]
  if {[llength $found] != 2} {
    error "$top_sdc has no single global -$side cell derate"
  }
  set top_derate($side) [lindex $found 1]
}
puts "view_ocv: top derate $top_derate(early) early, $top_derate(late) late ($top_sdc)"

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# Constraints and clock-to-output tables by pin. A line inside a pin that is
# none of the known forms stops the check.
set file [open $view_lib]
set lines [split [read $file] "\n"]
close $file
set marked [expr {[lsearch -regexp $lines {^\s*comment\s*:\s*"VIEW_OCV 1:}] >= 0}]
set pin ""
set type ""
set table ""
set index_values {}
array set view_cap {}
array set view_check {}
array set view_table {}
set number {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp "^\\s*capacitance : ($number);" $line -> value]} {
    set view_cap($pin) $value
  } elseif {[regexp {^\s*timing_type : ([a-z_]+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set index_values {}
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> axis]} {
    set index_values [split [string map {" " ""} $axis] ,]
  } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
    set values [split [string map {" " ""} $values] ,]
    set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
    if {$table in {rise_constraint fall_constraint}} {
      if {[llength $values] != 1} {
        error "view: $pin $type $table is not a scalar"
      }
      set view_check($pin,$type,$edge) [lindex $values 0]
    } elseif {$table in {cell_rise cell_fall} && $type eq "rising_edge"} {
      if {[llength $values] != [llength $index_values] || [llength $values] < 2} {
        error "view: $pin $table has [llength $values] values on [llength $index_values] loads"
      }
      set view_table($pin,$edge) [list $index_values $values]
    }
  } elseif {[regexp {^\s*$|^\s*(\}|timing\(\) \{|related_pin|direction|max_transition|clock :|timing_sense|bus_type|cell_rise\(scalar|cell_fall\(scalar)} $line]} {
  } else {
    error "view: unparsed line '[string trim $line]' in pin $pin"
  }
}
puts "view_ocv: [array size view_check] constraints and [array size view_table] clock-to-output tables read"

# The table at the load of the pin itself, which is the view's own load at
# an unloaded top pin.
proc table_at {table load} {
  lassign $table loads values
  set i 0
  while {$i < [llength $loads] - 2 && $load > [lindex $loads [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $loads $i]
  set x1 [lindex $loads [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_verilog [readable VIEW_CHECK_NETLIST]
link_design exm_bank

# The view session's drive: no driving cell on the clock port, data inputs
# at VIEW_INPUT_SLEW_PS for setup and the SDC's driving cell for hold.
rename set_driving_cell sdc_set_driving_cell
set driving_cell {}
proc set_driving_cell {args} {
  lappend ::driving_cell [lrange $args 0 end-1]
}
read_sdc [readable VIEW_CHECK_SDC]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {[llength $driving_cell] != 1} {
  error "the SDC sets [llength $driving_cell] driving cells, not one"
}

read_spef [readable VIEW_CHECK_SPEF]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_load 0 [all_outputs]
set_input_delay 0 -clock [get_clocks clk] [all_inputs -no_clocks]
set_output_delay 0 -clock [get_clocks clk] [all_outputs]
set_input_transition [setting VIEW_INPUT_SLEW_PS] [all_inputs -no_clocks]

# Worst constraint figure of an input edge over the checks it reaches, with
# the SDC's derates in force.
proc reference_check {port edge min_max} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $min_max \
                 -group_path_count 8 -endpoint_path_count 1] {
    if {[$end is_output_delay] || ![$end is_check] && ![$end is_gated_clock]} {
      continue
    }
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin  [sta::time_sta_ui [$end margin]]
    set figure [expr {$min_max eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
    }
  }
  if {$worst eq ""} {
    error "no $min_max check found from [get_full_name $port] ($edge)"
  }
  return $worst
}

proc reference_arrival {port edge min_max} {
  set ends [find_timing_paths -${edge}_to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "no clocked $min_max path found to [get_full_name $port] ($edge)"
  }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}

# ----------------------------------------------------------------------------
# Sample
# ----------------------------------------------------------------------------

# Evenly spaced over the pins in name order, with cmd_key[56] and
# res_rdata[13], whose hold the abstract check reported.
proc sample {names count extra} {
  set names [lsort -dictionary $names]
  set step [expr {max(1, [llength $names] / $count)}]
  set picked {}
  for {set i 0} {$i < [llength $names] && [llength $picked] < $count} {incr i $step} {
    lappend picked [lindex $names $i]
  }
  if {$extra in $names && $extra ni $picked} {
    lappend picked $extra
  }
  return $picked
}

set inputs {}
foreach key [array names view_check *,setup_rising,rise] {
  lappend inputs [lindex [split $key ,] 0]
}
set outputs {}
foreach key [array names view_table *,rise] {
  lappend outputs [lindex [split $key ,] 0]
}
set input_sample  [sample $inputs $count {cmd_key[56]}]
set output_sample [sample $outputs $count {res_rdata[13]}]
report view_ocv/sample [expr {[llength $input_sample] >= $count && [llength $output_sample] >= $count}] \
  "[llength $input_sample] of [llength $inputs] inputs, [llength $output_sample] of [llength $outputs] outputs"

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Error is the view's figure less the partition's. Optimism is the error
# signed so that a positive figure is the top reading better than the
# partition: a smaller constraint or clock-to-output max, a larger
# clock-to-output min.
array set worst {}
proc compare {kind pin edge view reference optimistic_sign} {
  global worst
  set error [expr {$view - $reference}]
  set optimism [expr {$optimistic_sign * $error}]
  puts [format "  %-14s %-18s %-4s %9.2f %9.2f %8.2f" $kind $pin $edge $view $reference $error]
  if {![info exists worst($kind)]} {
    set worst($kind) [list $optimism $optimism "$pin $edge"]
  }
  lassign $worst($kind) high low at
  if {$optimism > $high} {
    set high $optimism
    set at "$pin $edge"
  }
  set worst($kind) [list $high [expr {min($low, $optimism)}] $at]
}

puts [format "  %-14s %-18s %-4s %9s %9s %8s" kind pin edge view partition error]

foreach pin $input_sample {
  foreach edge {rise fall} {
    if {![info exists view_check($pin,setup_rising,$edge)]} {
      error "view: $pin has no setup constraint ($edge)"
    }
    compare input_setup $pin $edge $view_check($pin,setup_rising,$edge) \
      [reference_check [get_ports $pin] $edge max] -1
  }
}

foreach pin $output_sample {
  foreach edge {rise fall} {
    if {![info exists view_table($pin,$edge)] || ![info exists view_cap($pin)]} {
      error "view: $pin has no clock-to-output table or capacitance ($edge)"
    }
    set delay [table_at $view_table($pin,$edge) $view_cap($pin)]
    compare clock_out_max $pin $edge [expr {$delay * $top_derate(late)}] \
      [reference_arrival [get_ports $pin] $edge max] -1
    compare clock_out_min $pin $edge [expr {$delay * $top_derate(early)}] \
      [reference_arrival [get_ports $pin] $edge min] 1
  }
}

# The SDC's driving cell replaces the slew on the data inputs for hold.
set_driving_cell {*}[lindex $driving_cell 0] [all_inputs -no_clocks]
foreach pin $input_sample {
  foreach edge {rise fall} {
    if {![info exists view_check($pin,hold_rising,$edge)]} {
      error "view: $pin has no hold constraint ($edge)"
    }
    compare input_hold $pin $edge $view_check($pin,hold_rising,$edge) \
      [reference_check [get_ports $pin] $edge min] -1
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The slow view serves setup at the top and the fast one hold, so only the
# clock-to-output side of the view's own check is bound.
report view_ocv/marked $marked "the view [expr {$marked ? "is" : "is not"}] marked as written with VIEW_OCV=1"
foreach kind {input_setup input_hold clock_out_max clock_out_min} {
  lassign $worst($kind) high low at
  set text [format "%s optimism %.2f to %.2f ps, worst at %s" $kind $low $high $at]
  if {$kind eq "clock_out_max" && $served ne "max" || $kind eq "clock_out_min" && $served ne "min"} {
    puts "INFO view_ocv/$kind: $text, not bound in the $corner view"
    continue
  }
  report view_ocv/$kind [expr {$high <= $bound && $low >= -$bound}] "$text (bound $bound ps either way)"
}

} message]

if {$status} {
  puts "FAIL view_ocv: $message"
  puts "VIEW OCV CHECK FAIL"
  exit 1
}
if {$failures} {
  puts "VIEW OCV CHECK FAIL"
  exit 1
}
puts "VIEW OCV CHECK PASS"
