# ============================================================================
# clock_tree.tcl : tree walking and placement for hand-built clock branches
# ============================================================================

# Leaf nets of the ungated tree: reached from the port through buffers
# only, and driving at least one flop, or with gates_are_sinks at least one
# clock gate as well.
proc leaf_nets {root {gates_are_sinks 0}} {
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
      } elseif {$gates_are_sinks && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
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

# Half perimeter of the box around {iterm x y} entries, in database units.
proc members_span {members} {
  set xs [lsort -integer [lmap member $members {lindex $member 1}]]
  set ys [lsort -integer [lmap member $members {lindex $member 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Splits {iterm x y} entries into groups of at most limit whose box has a
# half perimeter of at most span (database units, 0 for no bound), halving
# each group along the longer side of its box.
proc split_by_place {members limit {span 0}} {
  if {[llength $members] <= $limit && ($span <= 0 || [llength $members] < 2 || [members_span $members] <= $span)} {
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
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_by_place [lrange $sorted $half end] $limit $span]]
}

# A clock gate with more than limit sinks, or whose sinks' box has a half
# perimeter over span um (0 for no bound), is cloned, one gate for each
# group of nearby sinks, and each gate is placed at its group's centre.
# The clones share the clock, enable and scan enable of the original.
proc clone_clock_gates {limit master_name {span_um 0}} {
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
    set span [expr {int($span_um * [$block getDbUnitsPerMicron])}]
    set groups [split_by_place $sinks $limit $span]
    if {[llength $groups] < 2 || [llength [$output getBTerms]]} {
      continue
    }
    incr cloned
    set index 0
    foreach group $groups {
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
  puts "cts: $cloned clock gates over $limit sinks or $span_um um cloned, $added clones added"
}

# Each clock gate drives its registers directly, so its size follows its
# sink count: each entry of sizes is {most_sinks master}, in rising order.
proc size_clock_gates {sizes skip_pattern} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match $skip_pattern [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    set chosen [lindex $sizes end 1]
    foreach entry $sizes {
      if {$sinks <= [lindex $entry 0]} {
        set chosen [lindex $entry 1]
        break
      }
    }
    set master [[ord::get_db] findMaster $chosen]
    if {$master eq "NULL"} {
      error "cts: no master $chosen"
    }
    $inst swapMaster $master
    dict incr counts $chosen
  }
  puts "cts: clock gates sized by sink count: $counts"
}

# Input pins on the net of an instance's output pin, as timing pins. The
# walk stays on the timing side, so register names need no escaping.
proc sink_pins {inst output} {
  set pin [get_pins [$inst getName]/$output]
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
}

# Mean arrival at SS at a list of timing pins.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

# Worst slew at SS at a list of timing pins.
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# Each clock gate of the ladder over registers of the clock takes the size
# whose registers' mean arrival comes nearest the target, among the sizes
# whose slew at the registers stays within slew_bar (ps at SS): a gate over
# a few registers is fast and one over a long wire slow, whatever the tree
# above does. Returns the number of gates resized.
proc balance_clock_gates {ladder target skip_pattern clock slew_bar} {
  set block [ord::get_db_block]
  set domain [dict create]
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks $clock]] {
    dict set domain [get_full_name [$pin instance]] 1
  }
  set resized 0
  set misses {}
  foreach inst [$block getInsts] {
    set current [[$inst getMaster] getName]
    if {[lsearch -exact $ladder $current] < 0 || [string match $skip_pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks [sink_pins $inst GCLK]
    set in_domain 0
    foreach pin $sinks {
      if {[dict exists $domain [get_full_name [get_cells -of_objects $pin]]]} {
        set in_domain 1
        break
      }
    }
    if {!$in_domain} {
      continue
    }
    set best $current
    set best_miss [expr {abs([mean_arrival $sinks] - $target)}]
    if {[worst_slew $sinks] > $slew_bar} {
      set best_miss 1e9
    }
    foreach candidate $ladder {
      if {$candidate eq $current} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      set miss [expr {abs([mean_arrival $sinks] - $target)}]
      if {[worst_slew $sinks] > $slew_bar} {
        continue
      }
      if {$miss < $best_miss} {
        set best $candidate
        set best_miss $miss
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $current} {
      incr resized
    }
    lappend misses $best_miss
  }
  set misses [lsort -real $misses]
  puts [format "cts: %d clock gates resized toward %.1f ps, miss median %.1f ps, worst %.1f ps" \
    $resized $target [lindex $misses [expr {[llength $misses] / 2}]] [lindex $misses end]]
  return $resized
}

# A chain of count buffers of master between a net's driver and its loads,
# placed beside the driver. Loads whose instance name matches keep_pattern
# stay on the net.
proc insert_chain {net count master_name prefix keep_pattern} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set driver [driver_iterm $net]
  lassign [lrange [$driver getAvgXY] 1 2] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match $keep_pattern [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set current $net
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master "${prefix}_$index"]
    set next [odb::dbNet_create $block "${prefix}_net_$index"]
    $next setSigType CLOCK
    [$inst findITerm A] connect $current
    [$inst findITerm Y] connect $next
    place_at $inst $x [expr {$y + ($index + 1) * [$master getHeight]}]
    set current $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $current
  }
}
