# ============================================================================
# scan.tcl : scan flop replacement and stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Small helpers
# ----------------------------------------------------------------------------

proc scan_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes tie cells and buffers left without loads once their pins have
# been moved to scan nets.
proc sweep_constant_drivers {block net} {
  while {$net != "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    if {$driver == "NULL"} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      error "scan: $master [$driver getName] was left without loads"
    }
    set next "NULL"
    set input [$driver findITerm A]
    if {$input != "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same
# name. SDFH has only QN as well, so no output changes polarity.
proc scan_replace {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [scan_net $block scan_en]
  set replaced 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential] || [string match ICG* $name] || [$master isBlock]} {
      continue
    }
    if {![string match DFFHQNx* $name]} {
      error "scan: $name ([$inst getName]) has no scan twin"
    }
    set twin [$db findMaster [string map {DFFHQN SDFH} $name]]
    if {$twin == "NULL"} {
      error "scan: no SDFH twin for $name"
    }

    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net != "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_en
    incr replaced
  }
  puts "scan: $replaced flops replaced by SDFH"
}

# Every clock gate's SE pin moves from its tie to scan_en, so that shift
# opens every gate.
proc scan_connect_clock_gates {} {
  set block [ord::get_db_block]
  set scan_en [scan_net $block scan_en]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    set old [$se getNet]
    $se disconnect
    $se connect $scan_en
    if {$old != "NULL"} {
      sweep_constant_drivers $block $old
    }
    incr gates
  }
  puts "scan: $gates clock gates opened by scan_en"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The clock source of a flop: through clock gates and buffers to a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input != "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain takes one horizontal band of the flops, runs east along its
# lower half and back west along its upper half, so that both ends lie near
# the west edge, where the scan ports are.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set flops {}
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [flop_centre $inst] x y
    lappend flops [list $inst $x $y]
    dict incr domains [clock_root [$inst findITerm CLK]]
  }
  if {[dict size $domains] != 1} {
    error "scan: flops on [dict size $domains] clock domains ([dict keys $domains]), expected one"
  }
  if {[llength $flops] < 2 * $chains} {
    error "scan: [llength $flops] flops for $chains chains"
  }

  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set band  [lrange $flops $first $last]
    set half  [expr {[llength $band] / 2}]
    set out   [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set back  [lsort -integer -decreasing -index 1 [lrange $band $half end]]

    set previous [scan_net $block "scan_in\[$chain\]"]
    foreach entry [concat $out $back] {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [output_net $block $flop QN]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port == "NULL"} {
      error "scan: no port scan_out\[$chain\]"
    }
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old != "NULL"} {
      sweep_constant_drivers $block $old
    }
    puts "scan: chain $chain has [llength $band] flops"
  }
}
