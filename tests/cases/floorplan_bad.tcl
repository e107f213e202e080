# ============================================================================
# floorplan_bad.tcl : placed bank with one fault per floorplan check
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Second way macro turned to MY
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set turned [lindex [lsort -integer -index 1 $macros] 1 0]
set before [$turned getBBox]
set x0 [$before xMin]
set y0 [$before yMin]
$turned setPlacementStatus PLACED
$turned setOrient MY
set after [$turned getBBox]
lassign [$turned getLocation] x y
$turned setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
$turned setPlacementStatus FIRM

# One port moved to the north edge
set port [$block findBTerm "cmd_key\[0\]"]
set die [$block getDieArea]
foreach bpin [$port getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $port]
odb::dbBox_create $bpin $layer 50000 [expr {[$die yMax] - 48}] 50048 [$die yMax]
$bpin setPlacementStatus PLACED

# One standard cell pushed under the halo of the first macro
set first [lindex [lsort -integer -index 1 $macros] 0 0]
set box [$first getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] - 500}] [expr {[$box yMin] + 2700}]
    break
  }
}

# One scan chain cut after its first flop
set net [[$block findBTerm "scan_in\[1\]"] getNet]
set flop "NULL"
while {$flop == "NULL"} {
  foreach sink [$net getITerms] {
    if {![$sink isOutputSignal]} {
      break
    }
  }
  if {[[$sink getMTerm] getName] eq "SI"} {
    set flop [$sink getInst]
  } else {
    set net [[[$sink getInst] findITerm Y] getNet]
  }
}
[$flop findITerm QN] disconnect

# Every cell with an SLVT twin swapped to it
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_(L|R)$} $name _SL twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin != "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# Core and die twice as tall, which halves the utilization
set core [$block getCoreArea]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {2 * [$die yMax]}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {2 * [$core yMax]}]]

write_db $::env(BAD_ODB)
