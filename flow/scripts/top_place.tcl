# ============================================================================
# top_place.tcl : top global placement, scan stitching and repair
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] top_scan.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]

open_stage $::env(PDN_ODB)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# Global placement takes the lookup units north of the result macros and
# the insert, scanner, counter and ring units south of them, each near its
# ports. Only flops carry unit names, and the logic between them follows.
set unit_regions {}
proc confine_units {name patterns x1 y1 x2 y2} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "place: no instance matches $patterns"
  }
  puts "place: $members instances in the $name region"
  lappend ::unit_regions [list $group $region]
}

lassign [spine_edges] spine_left spine_right
set macro_bottom 1e12
set macro_top    -1e12
foreach inst [instances_of $::env(RESULT_MACRO)] {
  set box [$inst getBBox]
  set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
  set macro_top    [expr {max($macro_top, [$box yMax])}]
}
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
set left  [expr {round($spine_left * $dbu)}]
set right [expr {round($spine_right * $dbu)}]

# ----------------------------------------------------------------------------
# Pin-access strips
# ----------------------------------------------------------------------------

# In run 144's routed top the column east of the east result macro held
# 406.5 um2 of cells on about 615 um2 of rows, and beside the port groups
# its vertical layers carried 73% (M3), 65% (M5) and 61% (M7) of their
# tracks, against 22 to 45% over the result macros
# (scripts/probes/column_usage.py). The nets that the router took far
# round (up to 363 um of wire for a 67 um span, 7.0 kohm at SS) and the
# slew misses that sign-off found ran in these columns. A hard placement
# blockage of PIN_STRIP_WIDTH um of rows beside each port group,
# PIN_STRIP_MARGIN um beyond its ends, keeps cells and their pins out of
# the rows next to the partition's pins, so that their stubs and the
# vertical runs to them have M2 to M5 there. The blockage stays in the
# database, so that the tree, the repairs and the ECO's legalisation keep
# out too. PIN_STRIP_WIDTH = 0 (the default) leaves the rows as they were;
# run 148's result is in the record "Runs 148 to 150".
set strip_width [expr {[info exists ::env(PIN_STRIP_WIDTH)] ? $::env(PIN_STRIP_WIDTH) : 0}]
if {$strip_width > 0} {
  set width  [expr {round($strip_width * $dbu)}]
  set margin [expr {round($::env(PIN_STRIP_MARGIN) * $dbu)}]
  # The endcaps at the rows' ends stay outside the blockage, which starts
  # one endcap in from the halo.
  set endcap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
  foreach inst [instances_of $::env(BANK_MACRO)] {
    set pin_bottom 1e12
    set pin_top    -1e12
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
      set pin_top    [expr {max($pin_top, [$box yMax])}]
    }
    if {$pin_bottom > $pin_top} {
      error "place: [$inst getName] has no signal pins"
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $right} {
      set x2 [expr {$right - $halo - $endcap}]
      set x1 [expr {$x2 - $width}]
    } elseif {[$box xMax] <= $left} {
      set x1 [expr {$left + $halo + $endcap}]
      set x2 [expr {$x1 + $width}]
    } else {
      error "place: [$inst getName] does not border the spine"
    }
    set y1 [expr {int($pin_bottom - $margin)}]
    set y2 [expr {int($pin_top + $margin)}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    puts [format "place: pin-access strip beside %s at x %.3f to %.3f, y %.3f to %.3f um" \
      [$inst getName] [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
      [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
}
set core  [$block getCoreArea]

# The placer keeps every other cell out of the regions, so each region
# takes only a strip along its edge. Full bands north and south of the
# result macros left the rest of the spine 132% full.
set depth [expr {round($::env(UNIT_REGION_DEPTH) * $dbu)}]
set north_bottom [expr {max($macro_top + $halo, [$core yMax] - $depth)}]
set south_top    [expr {min($macro_bottom - $halo, [$core yMin] + $depth)}]
confine_units north $::env(NORTH_UNITS) $left $north_bottom $right [$core yMax]
confine_units south $::env(SOUTH_UNITS) $left [$core yMin] $right $south_top

# ----------------------------------------------------------------------------
# First placement and ports
# ----------------------------------------------------------------------------

global_placement -skip_io -density $::env(PLACE_DENSITY) -max_phi_coef $::env(GPL_MAX_PHI_COEF)
place_top_ports

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

scan_stitch_top [list clk $::env(CORE_SCAN_CHAINS) ring_clk $::env(RING_SCAN_CHAIN)] \
  $::env(SYNC_FIRST_STAGE)

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY) -max_phi_coef $::env(GPL_MAX_PHI_COEF)

# The regions guide global placement only. The legalizer takes every region
# as a fence and could not place the unnamed logic that global placement
# put beside the members, so the regions go before repair.
foreach entry $unit_regions {
  lassign $entry group region
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en reaches every SE pin, and repair leaves a net under case analysis
# alone. The case is lifted while ports are buffered and repaired, so that
# the enable gets its buffer tree, and set again for timing.
unset_case_analysis [get_ports scan_en]
buffer_ports

# A net of high fanout drifts most from the estimate to the extraction,
# since the detailed route chains its pins: on run 013's partition the
# ratio of extracted to estimated wire delay was 0.99 up to 16 loads and
# 1.16 over 48. The repair splits every net over 16 loads.
set_max_fanout 16 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# The capture registers of res_* are drawn towards the partitions' pins, and
# one of them was left more than the default 27 um from a free site.
detailed_placement -max_displacement {60 60}
check_placement -verbose

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

set reports $::env(REPORTS)
file mkdir $reports

flow_checks $reports/3_place

save_stage $::env(STAGE_ODB)

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 \
  > $reports/3_place_hold_fast.rpt

set summary [open $reports/3_place_summary.txt w]
puts $summary [format "setup_wns_slow_ps %.1f" [sta::worst_slack -max -scene slow]]
puts $summary [format "setup_tns_slow_ps %.1f" [sta::total_negative_slack -max -scene slow]]
puts $summary [format "hold_wns_fast_ps  %.1f" [sta::worst_slack -min -scene fast]]
close $summary

# ----------------------------------------------------------------------------
# Partition crossings
# ----------------------------------------------------------------------------

report_crossings $reports/3_place_crossings.txt

# ----------------------------------------------------------------------------
# Unit positions
# ----------------------------------------------------------------------------

# Flop centroids by unit, against the result macros' extent in y, show
# whether the lookup units sit north and the insert, scanner, counter and
# ring units south.
set macro_bottom [expr {$macro_bottom / double($dbu)}]
set macro_top    [expr {$macro_top / double($dbu)}]

set units [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # Flops are named after the net they drive, so those on the top's own
  # nets (cfg_seed, cmd_key, counter_value) carry no instance path.
  set parts [lmap part [split [$inst getName] .] {regsub {\\?\[.*$} $part {}}]
  set unit [lindex $parts 0]
  if {$unit eq "u_core" && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  }
  lassign [flop_centre $inst] x y
  dict lappend units $unit [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set positions [open $reports/3_place_units.txt w]
puts $positions [format "# result macros span y %.1f to %.1f um" $macro_bottom $macro_top]
puts $positions [format "%-28s %6s %8s %8s %7s %7s" unit flops x_um y_um north south]
foreach unit [lsort [dict keys $units]] {
  set members [dict get $units $unit]
  if {[llength $members] < 8} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set north 0
  set south 0
  foreach point $members {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {$y > $macro_top} {
      incr north
    } elseif {$y < $macro_bottom} {
      incr south
    }
  }
  set count [llength $members]
  puts $positions [format "%-28s %6d %8.1f %8.1f %6.0f%% %6.0f%%" $unit $count \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
    [expr {100.0 * $north / $count}] [expr {100.0 * $south / $count}]]
}
close $positions
