# ============================================================================
# floorplan.tcl : bank outline, way macros, ports, taps and scan flops
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries
read_layouts
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Replaced before the outline is sized, so that 53% counts the scan flops.
scan_replace
scan_connect_clock_gates

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match $::env(WAY_MACRO) [$master getName]]} {
    lappend macros $inst
  }
}
set ordered {}
foreach name [lsort -dictionary [lmap inst $macros {$inst getName}]] {
  lappend ordered [$block findInst $name]
}
set macros $ordered
set ways [llength $macros]
if {$ways < 1} {
  error "floorplan: no instance of $::env(WAY_MACRO)"
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set channel      $::env(MACRO_CHANNEL)
set pairs        [expr {($ways + 1) / 2}]
set row_width    [expr {$ways * $macro_width + $pairs * $channel}]

# The outline has the planned aspect unless the macro row needs more width.
# Sizes snap to 2.16 um, a multiple of the site (0.054), the row (0.27) and
# the M4 track (0.048), so that macros flush with the edges sit on rows and
# their pins sit on tracks.
set grid 2.16
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set width  [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set width  [expr {max($width, $row_width + $::env(LOGIC_STRIP))}]
set width  [expr {ceil($width / $grid) * $grid}]
set height [expr {ceil($core_area / $width / $grid) * $grid}]
set margin $::env(CORE_MARGIN)

initialize_floorplan \
  -site      $::env(PLACE_SITE) \
  -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(MAKE_TRACKS)

puts [format "floorplan: %d ways, cells and macros %.1f um2, core %.2f x %.2f um, %.1f%%" \
  $ways $cell_area $width $height [expr {100.0 * $cell_area / ($width * $height)}]]

set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Way macros
# ----------------------------------------------------------------------------

# Pairs face each other: the MY copy has its pins on its right edge, the R0
# copy on its left, and the channel between them holds the compare logic of
# both. Pairs stand back to back, and the row is flush with the north and
# east (outer) edges.
set site 0.054
set y    [expr {$core_top - $macro_height}]

# Positions are taken from the east edge westward and snapped down to the
# site grid, so that the row stays inside the core.
set right  $core_right
set places {}
for {set index [expr {$ways - 1}]} {$index >= 0} {incr index -1} {
  if {$index % 2 == 0} {
    set orient MY
    set gap $channel
  } else {
    set orient R0
    set gap 0.0
  }
  set x [expr {$right - $gap - $macro_width}]
  set x [expr {$core_left + floor(($x - $core_left) / $site + 1e-6) * $site}]
  set places [linsert $places 0 [list [lindex $macros $index] $x $orient]]
  set right $x
}
if {$right < $core_left + $::env(LOGIC_STRIP) - 0.001} {
  error "floorplan: macro row of $row_width um leaves no logic strip"
}

foreach place $places {
  lassign $place inst x orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every signal port faces the spine on the west edge, gathered at the inner
# (south-west) corner.
set group_bottom $core_bottom
set group_top    [expr {$core_bottom + $::env(PIN_GROUP_HEIGHT)}]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_ports -region left:$group_bottom-$group_top
place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers M5 -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

save_stage $::env(STAGE_ODB)
