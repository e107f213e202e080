# ============================================================================
# level_checks.tcl : SLVT share, utilization, channels and die aspect
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target(slvt_share)        35.0
set target(bank_utilization)  53.0
set target(spine_utilization) 52.0
set target(util_below)        2.0
set target(util_above)        1.0
set target(channel)           12.0
set target(aspect)            1.10
set target(copies)            4
set target(bank_master)       exm_bank
set target(result_master)     fakeram7_2048x39

source [file join [file dirname [info script]] check_report.tcl]

# Each database is opened in its own odb database, so that the four can be
# read in one session.
proc open_database {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    report input/$variable 0 "not set"
    return ""
  }
  set path $::env($variable)
  if {![file readable $path]} {
    report input/$variable 0 "$path does not exist"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  puts "level_checks: $variable = $path ([$block getName], [llength [$block getInsts]] instances)"
  return $db
}

proc block_of {db} {
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# Standard cells and SLVT cells of one level, macros and physical-only cells
# left out.
proc count_vt {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc slvt_item {name cells slvt} {
  global target
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  report slvt/$name [expr {$cells > 0 && $share <= $target(slvt_share)}] \
    [format "%d of %d cells are SLVT (%.1f%%, at most %.0f%%)" $slvt $cells $share $target(slvt_share)]
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc check_slvt {bank_db top_db} {
  global target
  set bank_counts {}
  set top_counts {}
  if {$bank_db ne ""} {
    set bank_counts [count_vt [block_of $bank_db]]
    slvt_item exm_bank {*}$bank_counts
  } else {
    report slvt/exm_bank 0 "not measured, the partition's final database is missing"
  }
  if {$top_db ne ""} {
    set top_counts [count_vt [block_of $top_db]]
    slvt_item exm {*}$top_counts
  } else {
    report slvt/exm 0 "not measured, the top's final database is missing"
  }
  if {![llength $bank_counts] || ![llength $top_counts]} {
    report slvt/all 0 "not measured, a level is missing"
    return
  }

  # Every copy of the partition counts with the partition's own cells.
  set copies [llength [instances_of [block_of $top_db] $target(bank_master)]]
  report slvt/copies [expr {$copies == $target(copies)}] \
    "$copies instances of $target(bank_master) in the top (expected $target(copies))"
  lassign $bank_counts bank_cells bank_slvt
  lassign $top_counts top_cells top_slvt
  slvt_item all [expr {$top_cells + $copies * $bank_cells}] [expr {$top_slvt + $copies * $bank_slvt}]
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan stage
# ----------------------------------------------------------------------------

# Standard cells and macros over an area, taps left out, as the floorplan
# stages size the outlines.
proc utilization_item {name used area wanted} {
  global target
  set percent [expr {100.0 * $used / $area}]
  set low  [expr {$wanted - $target(util_below)}]
  set high [expr {$wanted + $target(util_above)}]
  report utilization/$name [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f%% of %.0f um2 (target %.0f%%, accepted %.0f%% to %.0f%%)" \
      $percent $area $wanted $low $high]
}

proc cell_area {block {skip_master ""}} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master] || [$master getName] eq $skip_master} {
      continue
    }
    set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  return $area
}

proc check_bank_utilization {db} {
  global target
  if {$db eq ""} {
    report utilization/exm_bank 0 "not measured, the partition's floorplan is missing"
    return
  }
  set block [block_of $db]
  set core  [$block getCoreArea]
  set area  [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  utilization_item exm_bank [cell_area $block] $area $target(bank_utilization)
}

# The spine is the full core height between the west and the east
# partitions. The partitions themselves are not part of it.
proc check_spine_utilization {db} {
  global target
  if {$db eq ""} {
    report utilization/spine 0 "not measured, the top's floorplan is missing"
    return
  }
  set block  [block_of $db]
  set core   [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set left   [$core xMin]
  set right  [$core xMax]
  set banks  [instances_of $block $target(bank_master)]
  if {[llength $banks] != $target(copies)} {
    report utilization/spine 0 "[llength $banks] instances of $target(bank_master), expected $target(copies)"
    return
  }
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set left [expr {max($left, [$box xMax])}]
    } else {
      set right [expr {min($right, [$box xMin])}]
    }
  }
  set width [um $block [expr {$right - $left}]]
  set area  [expr {$width * [um $block [$core dy]]}]
  set used  [cell_area $block $target(bank_master)]
  puts [format "level_checks: spine %.2f x %.2f um, from x %.2f to %.2f um" \
    $width [um $block [$core dy]] [um $block $left] [um $block $right]]
  utilization_item spine $used $area $target(spine_utilization)
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

# The west and the east pair each leave one channel between the north and
# the south copy. A plain channel holds no standard cell.
proc check_channels {db} {
  global target
  if {$db eq ""} {
    report channel 0 "not measured, the top's final database is missing"
    return
  }
  set block  [block_of $db]
  set die    [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set banks  [instances_of $block $target(bank_master)]
  if {[llength $banks] != $target(copies)} {
    report channel 0 "[llength $banks] instances of $target(bank_master), expected $target(copies)"
    return
  }

  set sides {west {} east {}}
  foreach inst $banks {
    set box  [$inst getBBox]
    set side [expr {[$box xMax] <= $middle ? "west" : "east"}]
    dict lappend sides $side [list [$box yMin] $inst]
  }

  dict for {side entries} $sides {
    if {[llength $entries] != 2} {
      report channel/$side 0 "[llength $entries] partitions on the $side side, expected 2"
      continue
    }
    lassign [lsort -integer -index 0 $entries] south north
    set south_box [[lindex $south 1] getBBox]
    set north_box [[lindex $north 1] getBBox]
    set x0 [expr {max([$south_box xMin], [$north_box xMin])}]
    set x1 [expr {min([$south_box xMax], [$north_box xMax])}]
    set y0 [$south_box yMax]
    set y1 [$north_box yMin]
    set width [um $block [expr {$y1 - $y0}]]
    set names "[[lindex $south 1] getName] to [[lindex $north 1] getName]"
    report channel/$side/width [expr {$width >= 0.0 && $width <= $target(channel)}] \
      [format "%.2f um from %s (at most %.0f um)" $width $names $target(channel)]

    set inside {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend inside [$inst getName]
      }
    }
    report channel/$side/plain [expr {[llength $inside] == 0}] [string trim \
      [format "%d cells in the channel from x %.2f to %.2f um %s" [llength $inside] \
        [um $block $x0] [um $block $x1] [lrange $inside 0 4]]]
  }
}

# ----------------------------------------------------------------------------
# Die aspect
# ----------------------------------------------------------------------------

proc check_aspect {db} {
  global target
  if {$db eq ""} {
    report aspect 0 "not measured, the top's final database is missing"
    return
  }
  set block  [block_of $db]
  set die    [$block getDieArea]
  set width  [um $block [$die dx]]
  set height [um $block [$die dy]]
  set ratio  [expr {max($width, $height) / min($width, $height)}]
  report aspect [expr {$ratio <= $target(aspect)}] \
    [format "die %.2f x %.2f um, ratio %.3f (at most %.2f)" $width $height $ratio $target(aspect)]
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
  set bank_floor [open_database LEVEL_BANK_FLOOR]
  check_bank_utilization $bank_floor
  if {$bank_floor ne ""} {
    odb::dbDatabase_destroy $bank_floor
  }

  set top_floor [open_database LEVEL_TOP_FLOOR]
  check_spine_utilization $top_floor
  if {$top_floor ne ""} {
    odb::dbDatabase_destroy $top_floor
  }

  set bank_final [open_database LEVEL_BANK_FINAL]
  set top_final  [open_database LEVEL_TOP_FINAL]
  check_slvt $bank_final $top_final
  check_channels $top_final
  check_aspect $top_final
} message]} {
  puts "FAIL level_checks: $message"
  puts $::errorInfo
  puts "LEVEL CHECKS FAIL"
  exit 1
}

if {$failures} {
  puts "LEVEL CHECKS FAIL ($failures failed)"
  exit 1
}
puts "LEVEL CHECKS PASS"
exit 0
