# ============================================================================
# top_floorplan.tcl : top outline, partitions, result macros and ports
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] top_common.tcl]

read_libraries
read_layouts
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Replaced before the outline is sized, so that the spine utilization
# counts the scan flops.
scan_replace
scan_connect_clock_gates

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set banks   [instances_of $::env(BANK_MACRO)]
set results [instances_of $::env(RESULT_MACRO)]
if {[llength $banks] != 4} {
  error "floorplan: [llength $banks] instances of $::env(BANK_MACRO), expected 4"
}
if {[llength $results] < 1} {
  error "floorplan: no instance of $::env(RESULT_MACRO)"
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

set bank_master   [[lindex $banks 0] getMaster]
set bank_width    [um [$bank_master getWidth]]
set bank_height   [um [$bank_master getHeight]]
set result_master [[lindex $results 0] getMaster]
set macro_width   [um [$result_master getWidth]]
set macro_height  [um [$result_master getHeight]]
set macro_count   [llength $results]
set macro_area    [expr {$macro_count * $macro_width * $macro_height}]

# The core height is set by the partitions and the channel between them.
# The spine takes the top's own cells and the result macros at the
# planned utilization, rounded up to 2.16 um (site, row and M4 track). In
# run 106, 4,325.9 um2 of cells and 10,160.9 um2 of macros gave a spine of
# 97.20 x 291.60 um at 51.1% and a die of 399.60 x 295.92 um.
set grid    2.16
set channel $::env(PARTITION_CHANNEL)
set height  [expr {2 * $bank_height + $channel}]
set spine_area [expr {($cell_area + $macro_area) * 100.0 / $::env(SPINE_UTILIZATION)}]
set spine   [expr {ceil($spine_area / $height / $grid - 1e-9) * $grid}]
set width   [expr {2 * $bank_width + $spine}]
set margin  $::env(CORE_MARGIN)

# The macros and the four gaps around them share the spine width equally:
# one gap beside each partition's port group and two half-columns.
set site 0.054
set gap  [expr {floor(($spine - $macro_count * $macro_width) / ($macro_count + 1) / $site) * $site}]
if {$gap < 2 * $::env(MACRO_HALO) + $grid} {
  error "floorplan: spine of $spine um leaves gaps of $gap um between macros"
}

initialize_floorplan \
  -site      $::env(PLACE_SITE) \
  -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(MAKE_TRACKS)

puts [format "floorplan: top cells %.1f um2, result macros %.1f um2, spine %.2f x %.2f um, %.1f%%" \
  $cell_area $macro_area $spine $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($spine * $height)}]]
puts [format "floorplan: partitions %.2f x %.2f um, channel %.2f um, die %.2f x %.2f um, gaps %.3f um" \
  $bank_width $bank_height $channel [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] $gap]

set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set spine_left  [expr {$core_left + $bank_width}]
set spine_right [expr {$core_right - $bank_width}]
set middle      [expr {($core_bottom + $core_top) / 2.0}]

# Places a macro by its lower-left corner and checks where it landed.
# place_macro moves it by less than a track so that its pins sit on the
# routing grid.
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dx [expr {abs([um [$box xMin]] - $x)}]
  set dy [expr {abs([um [$box yMin]] - $y)}]
  if {$dx > 0.2 || $dy > 0.2} {
    error "floorplan: [$inst getName] landed [format %.3f $dx] um, [format %.3f $dy] um from its place"
  }
  puts [format "floorplan: %-28s %-5s at %8.3f %8.3f" [$inst getName] $orient \
    [um [$box xMin]] [um [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions take the corners in name order, mirrored about the spine.
# The north-east copy is R0, with its ports on its west edge near its
# south-west corner, so every port group faces the spine at mid-height.
set north [expr {$core_top - $bank_height}]
set east  [expr {$core_right - $bank_width}]
set corners [list \
  [list $core_left $north       MY] \
  [list $east      $north       R0] \
  [list $core_left $core_bottom R180] \
  [list $east      $core_bottom MX]]

foreach inst $banks place $corners {
  lassign $place x y orient
  place_fixed $inst $x $y $orient
}

# The channels between north and south partitions stay plain: their rows
# are cut back to the spine, so no cell, tap or endcap lands in them.
set channel_bottom [expr {round(($core_bottom + $bank_height) * $dbu)}]
set channel_top    [expr {round($north * $dbu)}]
set spine_sites    [expr {round($spine / $site)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$centre < $channel_bottom || $centre > $channel_top} {
    continue
  }
  set name     [$row getName]
  set row_site [$row getSite]
  set orient   [$row getOrient]
  set y        [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [expr {round($spine_left * $dbu)}] $y $orient \
    HORIZONTAL $spine_sites [$row_site getWidth]
}

# ----------------------------------------------------------------------------
# Result macros
# ----------------------------------------------------------------------------

# Three macros cannot all border one column, and two stacked would need
# 333 um of height. They stand in one row across the spine, centred on
# mid-height. The west one is R180, with its pins on its east edge, and the
# others are MX, with their pins on their west edge. The west and middle
# macros face each other across the west half-column, and the east macro
# faces the east half-column across the middle macro's back. Issue,
# capture, merge and the lock table sit in the two half-columns, each one
# gap and one macro away from its side's port groups, and the command
# broadcast to the far side crosses the middle macro on M5 to M7. Both
# flips put the read data pins at the north end, next to the response
# logic, and the address pins at the south end. Run 106 had gaps of
# 9.018 um and the macros at x = 160.218, 189.566 and 218.914 um.
set row 0.27
set y [expr {round(($middle - $macro_height / 2.0) / $row) * $row}]
set x [expr {$spine_left + $gap}]
set orient R180
foreach inst $results {
  place_fixed $inst $x $y $orient
  set x [expr {$x + $macro_width + $gap}]
  set orient MX
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

place_top_ports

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
