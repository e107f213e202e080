# ============================================================================
# check_floorplan.tcl : placed bank against floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target(utilization)    53.0
set target(util_low)       50.0
set target(util_high)      65.0
set target(channel)        8.9
set target(channel_tol)    1.0
set target(halo)           1.0
set target(pin_edge)       west
set target(pin_layers)     {M4}
set target(power_layer)    M6
set target(min_layer)      M2
set target(max_layer)      M6
set target(chains)         4
set target(way_macro)      fakeram_256x128
set target(slvt_share)     35.0

set dbu 1000

source [file join [file dirname [info script]] check_report.tcl]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_index {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer == "NULL"} {
    error "unknown layer $name"
  }
  return [$layer getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc check_settings {settings} {
  global target
  foreach {name wanted} [list \
      CORE_UTILIZATION  $target(utilization) \
      MACRO_CHANNEL     $target(channel) \
      MACRO_HALO        $target(halo) \
      MIN_ROUTING_LAYER $target(min_layer) \
      MAX_ROUTING_LAYER $target(max_layer) \
      POWER_PIN_LAYER   $target(power_layer) \
      PIN_LAYERS        $target(pin_layers) \
      SCAN_CHAINS       $target(chains) \
      WAY_MACRO         $target(way_macro)] {
    if {![dict exists $settings $name]} {
      report settings/$name 0 "not set in the flow settings"
      continue
    }
    set value [dict get $settings $name]
    if {[string is double -strict $wanted] && [string is double -strict $value]} {
      set ok [expr {abs($value - $wanted) < 1e-6}]
    } else {
      set ok [expr {$value eq $wanted}]
    }
    report settings/$name $ok "$value (target $wanted)"
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

proc check_utilization {block} {
  global target
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set percent [expr {100.0 * $used / $core_area}]
  report utilization [expr {$percent >= $target(util_low) && $percent <= $target(util_high)}] \
    [format "%.1f%% of %.0f um2 (placed, within %.0f%% to %.0f%%)" \
      $percent $core_area $target(util_low) $target(util_high)]
}

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

proc check_slvt {block} {
  global target
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  report vt/slvt_share [expr {$cells > 0 && $share <= $target(slvt_share)}] \
    [format "%d of %d cells are SLVT (%.1f%%, at most %.0f%%)" $slvt $cells $share $target(slvt_share)]
}

# ----------------------------------------------------------------------------
# Way macros
# ----------------------------------------------------------------------------

proc check_macros {block} {
  global target
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  report macros/count [expr {[llength $macros] > 0}] "[llength $macros] macros"
  set macros [lsort -integer -index 1 $macros]

  set index 0
  set previous {}
  foreach entry $macros {
    lassign $entry inst x0 y0 x1 y1
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    report macros/$name/master [expr {$master eq $target(way_macro)}] $master
    report macros/$name/fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      [$inst getPlacementStatus]
    report macros/$name/inside [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax] && \
      $y0 >= [$core yMin] && $y1 <= [$core yMax]}] [format "%.3f %.3f %.3f %.3f" \
      [um $x0] [um $y0] [um $x1] [um $y1]]
    report macros/$name/north [expr {$y1 == [$core yMax]}] \
      [format "top edge %.3f, core top %.3f" [um $y1] [um [$core yMax]]]

    set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
    report macros/$name/orientation [expr {[$inst getOrient] eq $wanted}] \
      "[$inst getOrient] (target $wanted)"

    if {[llength $previous]} {
      set gap [um [expr {$x0 - [lindex $previous 3]}]]
      if {$index % 2 == 1} {
        report macros/$name/channel [expr {abs($gap - $target(channel)) <= $target(channel_tol)}] \
          [format "%.2f um from its pair (target %.1f)" $gap $target(channel)]
      } else {
        report macros/$name/back [expr {$gap >= 0.0 && $gap < 0.1}] \
          [format "%.3f um from the previous pair" $gap]
      }
    }
    set previous $entry
    incr index
  }
  if {[llength $macros] % 2 == 0 && [llength $macros]} {
    set gap [um [expr {[$core xMax] - [lindex $previous 3]}]]
    report macros/east_edge [expr {$gap < 0.1}] [format "%.3f um from the east core edge" $gap]
  }
  return $macros
}

# No standard cell may stand within the halo of a macro.
proc check_keepouts {block macros} {
  global target dbu
  set halo [expr {round($target(halo) * $dbu)}]
  set offenders 0
  set example ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach entry $macros {
      lassign $entry macro x0 y0 x1 y1
      if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo && \
          [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
        incr offenders
        set example [$inst getName]
        break
      }
    }
  }
  report keepouts [expr {$offenders == 0}] \
    "$offenders cells within $target(halo) um of a macro $example"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

proc check_ports {block} {
  global target
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set allowed [lmap layer $target(pin_layers) {layer_index $layer}]
  set misplaced {}
  set wrong_layer {}
  set lowest 1e9
  set highest -1e9
  set signals 0
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$type in {POWER GROUND}} {
          if {$level != [layer_index $target(power_layer)]} {
            lappend wrong_layer [$bterm getName]
          }
          continue
        }
        if {$level ni $allowed} {
          lappend wrong_layer [$bterm getName]
        }
        if {[$box xMin] != [$die xMin]} {
          lappend misplaced [$bterm getName]
        }
        set lowest  [expr {min($lowest, [um [$box yMin]])}]
        set highest [expr {max($highest, [um [$box yMax]])}]
      }
    }
    if {$type ni {POWER GROUND}} {
      incr signals
    }
  }
  report ports/edge [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] of $signals signal ports off the $target(pin_edge) edge [lrange $misplaced 0 4]"
  report ports/layers [expr {[llength $wrong_layer] == 0}] \
    "[llength $wrong_layer] ports on other layers than $target(pin_layers) (power $target(power_layer)) [lrange $wrong_layer 0 4]"
  set corner [um [$core yMin]]
  set height [expr {[um [$core dy]] / 2}]
  report ports/inner_corner [expr {$lowest >= $corner - 0.001 && $highest <= $corner + $height}] \
    [format "ports from y %.2f to %.2f um, lower half of the edge ends at %.2f" \
      $lowest $highest [expr {$corner + $height}]]

  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    report ports/$net [expr {$bterm != "NULL" && [llength [$bterm getBPins]] > 0}] \
      [expr {$bterm == "NULL" ? "no supply port" : "[llength [$bterm getBPins]] pins"}]
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Before routing, only the grid and the pins have shapes.
proc check_layers {block} {
  global target
  set top [layer_index $target(max_layer)]
  set above {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
          lappend above [$net getName]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  set above [lsort -unique $above]
  report layers [expr {[llength $above] == 0}] \
    "[llength $above] nets or ports with shapes above $target(max_layer) [lrange $above 0 4]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Sinks of a net as {pin instance name} or {port name}, looking through
# buffers that repair may have inserted.
proc sinks_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out != "NULL"} {
        lappend found {*}[sinks_through_buffers $out]
      }
    } else {
      lappend found [list pin [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}

proc check_scan {block} {
  global target
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* $name]} {
      continue
    }
    if {[string match SDFH* $name]} {
      dict set flops [$inst getName] 0
    } else {
      lappend plain [$inst getName]
    }
  }
  report scan/flops [expr {[llength $plain] == 0}] \
    "[dict size $flops] scan flops, [llength $plain] other flops [lrange $plain 0 4]"

  set scan_en [[$block findBTerm scan_en] getNet]
  set enabled {}
  foreach sink [sinks_through_buffers $scan_en] {
    lassign $sink kind inst pin
    if {$kind eq "pin"} {
      lappend enabled $inst/$pin
    }
  }
  set missing 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] || [string match ICG* $name]} {
      if {"[$inst getName]/SE" ni $enabled} {
        incr missing
      }
    }
  }
  report scan/enable [expr {$missing == 0}] "$missing scan flops or clock gates with SE off scan_en"

  set lengths {}
  for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port == "NULL" || [$port getNet] == "NULL"} {
      report scan/chain$chain 0 "no scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set ended ""
    while {1} {
      set next {}
      foreach sink [sinks_through_buffers $net] {
        lassign $sink kind name pin
        if {($kind eq "port" && [string match scan_out* $name]) || ($kind eq "pin" && $pin eq "SI")} {
          lappend next $sink
        }
      }
      if {[llength $next] != 1} {
        set ended "[llength $next] scan successors after $length flops"
        break
      }
      lassign [lindex $next 0] kind name
      if {$kind eq "port"} {
        set ended $name
        break
      }
      set inst [$block findInst $name]
      if {![dict exists $flops $name] || [dict get $flops $name]} {
        set ended "revisits or leaves the scan flops at $name"
        break
      }
      dict set flops $name 1
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net == "NULL"} {
        set ended "$name has no QN net"
        break
      }
    }
    lappend lengths $length
    report scan/chain$chain [expr {$ended eq "scan_out\[$chain\]"}] "$length flops, ends at $ended"
  }

  set unchained 0
  dict for {name seen} $flops {
    if {!$seen} {
      incr unchained
    }
  }
  report scan/all_chained [expr {$unchained == 0}] "$unchained scan flops on no chain"
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    report scan/balance [expr {$spread <= 1}] "chain lengths $lengths"
  }
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
  foreach name {CHECK_ODB CHECK_CONFIG TECH_LEF SC_LEF ADDITIONAL_LEFS} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  puts "check_floorplan: reading $::env(CHECK_ODB) and $::env(CHECK_CONFIG)"
  check_settings [read_settings $::env(CHECK_CONFIG)]

  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  check_utilization $block
  check_slvt $block
  set macros [check_macros $block]
  check_keepouts $block $macros
  check_ports $block
  check_layers $block
  check_scan $block
} message]} {
  puts "FAIL check_floorplan: $message"
  puts $::errorInfo
  puts "CHECK FLOORPLAN FAIL"
  exit 1
}

if {$failures} {
  puts "CHECK FLOORPLAN FAIL ($failures failed)"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
