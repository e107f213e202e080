# ============================================================================
# top_scan.tcl : top chains stitched by clock domain and location
# ============================================================================

# Stitches the top's own flops. The first argument maps each clock port to
# its chain numbers, and the second matches the synchronizers' first
# stages. The flops of one clock are cut into vertical bands, one per chain,
# and each chain runs north through the west half of its band and back
# south through the east half, so that both ends lie near the south edge,
# where the scan ports are.
proc scan_stitch_top {chains_by_clock first_stages} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_by_clock $domain]} {
      error "scan: [$inst getName] is clocked from '$domain', which has no chain"
    }
    lassign [flop_centre $inst] x y
    dict lappend flops $domain [list $inst $x $y]
  }

  dict for {domain chains} $chains_by_clock {
    if {![dict exists $flops $domain]} {
      error "scan: no flop on $domain"
    }
    set members [lsort -integer -index 1 [dict get $flops $domain]]
    set total [llength $members]
    set count [llength $chains]
    if {$total < 2 * $count} {
      error "scan: $total flops on $domain for $count chains"
    }

    for {set index 0} {$index < $count} {incr index} {
      set chain [lindex $chains $index]
      set band  [lrange $members [expr {$index * $total / $count}] \
                                 [expr {($index + 1) * $total / $count - 1}]]
      set half  [expr {[llength $band] / 2}]
      set up    [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
      set down  [lsort -integer -decreasing -index 2 [lrange $band $half end]]
      set order [concat $up $down]

      # A chain must not end on a synchronizer's first stage, so such a
      # flop trades places with the one before it.
      if {[string match $first_stages [[lindex $order end 0] getName]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
        if {[string match $first_stages [[lindex $order end 0] getName]]} {
          error "scan: chain $chain ends on two synchronizer first stages"
        }
      }

      set previous [scan_net $block "scan_in\[$chain\]"]
      foreach entry $order {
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
      puts "scan: chain $chain on $domain has [llength $band] flops"
    }
  }
}

# ----------------------------------------------------------------------------
# Reordering after the clock tree
# ----------------------------------------------------------------------------

# The net that feeds a scan input, traced back through buffers to the
# previous flop's QN or a scan_in port. Returns the name of that flop or
# port.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      error "scan: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      error "scan: [$inst getName] ($master) lies on a scan path"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan: a scan path ends on no net"
}

proc leaf_changes {order} {
  set changes 0
  set previous ""
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Each chain keeps its flops and is stitched again leaf by leaf. The leaves
# follow in the order of their flops' mean place on the old chain, and each
# leaf keeps its flops' old order, so the chain still runs through its band.
# A scan path between flops of one leaf has almost no skew to cover, so
# only the paths between leaves can need a hold buffer.
proc scan_reorder_by_leaf {chains first_stages} {
  set block [ord::get_db_block]
  set follower [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {[dict exists $follower $source]} {
      error "scan: [$inst getName] and [[dict get $follower $source] getName] both follow $source"
    }
    dict set follower $source $inst
  }

  foreach chain $chains {
    set order {}
    set source "scan_in\[$chain\]"
    while {[dict exists $follower $source]} {
      set flop [dict get $follower $source]
      lappend order $flop
      set source [$flop getName]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [llength $order] < 2} {
      error "scan: chain $chain has [llength $order] flops"
    }
    if {[scan_source [$port getNet]] ne $source} {
      error "scan: chain $chain ends on $source, but scan_out\[$chain\] is fed from [scan_source [$port getNet]]"
    }

    set groups [dict create]
    set position 0
    foreach flop $order {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
      incr position
    }
    set ranked {}
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }
    set reordered {}
    foreach entry [lsort -real -index 0 $ranked] {
      foreach member [lindex $entry 1] {
        lappend reordered [lindex $member 1]
      }
    }

    # A chain must not end on a synchronizer's first stage
    if {[string match $first_stages [[lindex $reordered end] getName]]} {
      set reordered [concat [lrange $reordered 0 end-2] [list [lindex $reordered end] [lindex $reordered end-1]]]
      if {[string match $first_stages [[lindex $reordered end] getName]]} {
        error "scan: chain $chain ends on two synchronizer first stages"
      }
    }

    # The chain's last flop drives the port buffer that placement put in,
    # or the port itself where there is none. Run 120 joined the port
    # straight to the flop and lost four port buffers.
    set last_input $port
    set driver [driver_iterm [$port getNet]]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set last_input [[$driver getInst] findITerm A]
    }

    set old_nets [list [[$last_input getNet] getName]]
    set previous [scan_net $block "scan_in\[$chain\]"]
    foreach flop $reordered {
      set input [$flop findITerm SI]
      lappend old_nets [[$input getNet] getName]
      $input disconnect
      $input connect $previous
      set previous [output_net $block $flop QN]
    }
    $last_input disconnect
    $last_input connect $previous

    # Buffers left driving no scan input are removed
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_iterm $net]
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          sweep_constant_drivers $block $net
        }
      }
    }
    puts [format "scan: chain %d reordered, %d flops on %d leaves, leaf changes %d before and %d after" \
      $chain [llength $reordered] [dict size $groups] [leaf_changes $order] [leaf_changes $reordered]]
  }
}
