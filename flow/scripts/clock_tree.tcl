# ============================================================================
# clock_tree.tcl : tree walking and placement for hand-built clock branches
# ============================================================================

# Leaf nets of the ungated tree: reached from the port through buffers
# only, and driving at least one flop.
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets from the port down to a leaf, each with its arrival at SS.
proc tree_path {net} {
  set path {}
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      set arrival 0.0
    } else {
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
    }
    set path [linsert $path 0 [list $net $arrival]]
    if {$driver eq ""} {
      return $path
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Splits {iterm x y} entries into groups of at most limit, halving each
# group along the longer side of its box.
proc split_by_place {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_place [lrange $sorted $half end] $limit]]
}

# A clock gate with more than limit sinks is cloned, one gate for each
# group of nearby sinks, and each gate is placed at its group's centre.
# The clones share the clock, enable and scan enable of the original.
proc clone_clock_gates {limit master_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cts: no master $master_name"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }
  set cloned 0
  set added 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend sinks [list $iterm [expr {int($x)}] [expr {int($y)}]]
      }
    }
    if {[llength $sinks] <= $limit || [llength [$output getBTerms]]} {
      continue
    }
    incr cloned
    set index 0
    foreach group [split_by_place $sinks $limit] {
      set x 0
      set y 0
      foreach sink $group {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$index == 0} {
        $gate swapMaster $master
        place_at $gate $x $y
      } else {
        set name  "[$gate getName]_clone_$index"
        set clone [odb::dbInst_create $block $master $name]
        set net   [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        place_at $clone $x $y
        incr added
      }
      incr index
    }
  }
  puts "cts: $cloned clock gates over $limit sinks cloned, $added clones added"
}
