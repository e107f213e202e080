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
