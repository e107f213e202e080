# ============================================================================
# top_trim.tcl : partition clock branches trimmed by threshold voltage
# ============================================================================

# The tree stage taps each partition gate's branch off the root delay chain,
# whose stages are 24 ps apart, so a branch can end up to half a stage from
# its target. On run 161 u_bank3's clock pin was 16.5 ps ahead of the
# others at SS, and check-levels read 47.3 ps of skew out of u_bank3
# against 47. A branch that ends early by more than TRIM_TOLERANCE_PS is
# slowed here by swapping its own cells, one step at a time, to a higher
# threshold voltage (SL, then L, then R), while a step brings it nearer the
# target. Each picosecond of trim costs as much setup on the paths out of
# that partition, so a branch within the tolerance is left alone. The flavours share their layout,
# so no cell moves and no wire changes. A branch that ends late is left as
# it is, since its cells are already of the fastest flavour.

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] top_common.tcl]

read_libraries
read_db $::env(ROUTE_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set block   [ord::get_db_block]
set reports $::env(REPORTS)
set stage   [file rootname [file tail $::env(STAGE_ODB)]]
file mkdir $reports

# Extracted timing. The extraction runs in a second process on the input
# database, because extract_parasitics drops the router's patches from the
# database that it reads, and this one is saved at the end: run 162's
# first trim lost 17,000 min-area patches that way.
set base [file join $reports ${stage}_extraction]
set script [open $base.tcl w]
puts $script "read_db $::env(ROUTE_ODB)"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $base.spef"
close $script
exec openroad -no_splash -threads 1 -exit $base.tcl >& $base.log
read_spef -corner slow $base.spef
read_spef -corner fast $base.spef

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

# As in the tree stage, each partition's clock pin should lead the mean
# register arrival at SS by the partition's own mean latency.
proc flop_mean_arrival {} {
  set flop_sum 0.0
  set flop_count 0
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
    set cell [[$pin instance] cell]
    if {[$cell is_leaf] && ![string match *fakeram* [$cell name]]} {
      set flop_sum [expr {$flop_sum + [get_property $pin arrival_max_rise]}]
      incr flop_count
    }
  }
  return [expr {$flop_sum / $flop_count}]
}

set bank_latency ""
set file [open [file join $::env(BANK_VIEWS) $::env(BANK_MACRO)_slow.latency]]
foreach line [split [read $file] "\n"] {
  regexp {^slow\s+([0-9.]+)} $line -> bank_latency
}
close $file
if {$bank_latency eq ""} {
  error "trim: no slow latency in the partition views"
}

set flop_mean [flop_mean_arrival]
set target [expr {$flop_mean - $bank_latency}]
puts [format "trim: mean flop arrival %.1f ps at SS, partition latency %.1f ps, target %.1f ps" \
  $flop_mean $bank_latency $target]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# A branch is the chain of cells that serves one partition alone: from the
# partition's clock pin back through each driver whose output has no other
# load, up to the shared net of the root delay chain.
proc branch_cells {pin} {
  set cells {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    lappend cells $inst
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set clock_input [lsearch -inline -regexp [lmap input $inputs {get_full_name $input}] {/(A|CLK)$}]
    if {$clock_input eq ""} {
      break
    }
    set pin [get_pins $clock_input]
  }
  return $cells
}

proc slower_flavour {master_name} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *ASAP7_75t$from $master_name]} {
      set next [string range $master_name 0 end-[string length $from]]$to
      set from_master [[ord::get_db] findMaster $master_name]
      set to_master   [[ord::get_db] findMaster $next]
      if {$to_master eq "NULL"} {
        return ""
      }
      if {[$to_master getWidth] != [$from_master getWidth] || [$to_master getHeight] != [$from_master getHeight]} {
        error "trim: $next differs in size from $master_name"
      }
      return $next
    }
  }
  return ""
}

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc pin_slew {pin} {
  return [get_property $pin slew_max_rise]
}

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------

set setup_before [sta::worst_slack -max -scene slow]
set hold_before  [sta::worst_slack -min -scene fast]

set summary [open [file join $reports ${stage}.txt] w]
puts $summary [format "%-8s %12s %12s %12s %12s  %s" partition before_ps after_ps target_ps slew_ps swaps]
set swapped 0
foreach inst [instances_of $::env(BANK_MACRO)] {
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set before [pin_arrival $clock_pin]
  set cells [branch_cells $clock_pin]
  set swaps {}
  set trimming [expr {$target - $before > $::env(TRIM_TOLERANCE_PS)}]
  while {$trimming} {
    set arrival [pin_arrival $clock_pin]
    set best ""
    set best_miss [expr {abs($target - $arrival)}]
    foreach cell $cells {
      set master [get_property $cell ref_name]
      set next [slower_flavour $master]
      if {$next eq ""} {
        continue
      }
      replace_cell $cell $next
      set miss [expr {abs($target - [pin_arrival $clock_pin])}]
      set slew [pin_slew $clock_pin]
      replace_cell $cell $master
      if {$miss < $best_miss && $slew <= $::env(TRIM_CLOCK_SLEW_PS)} {
        set best [list $cell $next]
        set best_miss $miss
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best cell next
    lappend swaps "[get_full_name $cell]:[get_property $cell ref_name]->$next"
    replace_cell $cell $next
    incr swapped
  }
  set after [pin_arrival $clock_pin]
  puts $summary [format "%-8s %12.1f %12.1f %12.1f %12.1f  %s" $name $before $after $target \
    [pin_slew $clock_pin] [expr {[llength $swaps] ? [join $swaps " "] : "none"}]]
  puts [format "trim: %s clock pin at %.1f ps, now %.1f ps, target %.1f ps, %d swaps" \
    $name $before $after $target [llength $swaps]]
}
close $summary

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set setup [sta::worst_slack -max -scene slow]
set hold  [sta::worst_slack -min -scene fast]
puts [format "trim: %d cells swapped, setup %.1f ps at SS (was %.1f), hold %.1f ps at FF (was %.1f) on the extraction" \
  $swapped $setup $setup_before $hold $hold_before]
report_crossings [file join $reports ${stage}_crossings.txt]

save_stage $::env(STAGE_ODB)
