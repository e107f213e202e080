# ============================================================================
# top_common.tcl : procedures shared by the top's stages
# ============================================================================

# Instances of one master, in name order.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# The spine runs between the west and east partitions.
proc spine_edges {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set left  [$core xMin]
  set right [$core xMax]
  foreach inst [instances_of $::env(BANK_MACRO)] {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set left [expr {max($left, [$box xMax])}]
    } else {
      set right [expr {min($right, [$box xMin])}]
    }
  }
  return [list [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
}

# Lookup request and response leave on the north edge of the spine, and
# every other port on its south edge.
proc place_top_ports {} {
  lassign [spine_edges] left right
  set north {}
  set south {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match lkp_* [$bterm getName]]} {
      lappend north [$bterm getName]
    } else {
      lappend south [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $north -region top:$left-$right
  set_io_pin_constraint -pin_names $south -region bottom:$left-$right
  place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -corner_avoidance 0 \
    -min_distance 2 -min_distance_in_tracks
  puts "ports: [llength $north] on the north edge, [llength $south] on the south edge"
}
