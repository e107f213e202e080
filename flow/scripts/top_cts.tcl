# ============================================================================
# top_cts.tcl : top clock tree, partition gates and timing repair
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] top_scan.tcl]

open_stage $::env(PLACE_ODB)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sinks kept off the tree builder
# ----------------------------------------------------------------------------

# The tree builder would put the result macros and the partitions on a
# macro tree of their own. The result macros' clock pins and the clock
# inputs of the four partition gates are taken off the net here and hung on
# the register tree once it is built.
proc set_aside {iterm} {
  set entry [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
  return $entry
}

set macro_pins {}
foreach inst [instances_of $::env(RESULT_MACRO)] {
  lappend macro_pins [set_aside [$inst findITerm clk]]
}

# The partition gates stand beside their partition's clock pin, so that
# only the gated net crosses into the partition.
set gate_pins {}
foreach bank [instances_of $::env(BANK_MACRO)] {
  set clock_pin [$bank findITerm clk]
  set gate [[driver_iterm [$clock_pin getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$bank getName]/clk is not driven by a clock gate"
  }
  lassign [lrange [$clock_pin getAvgXY] 1 2] pin_x pin_y
  lassign [spine_edges] spine_left spine_right
  set gate_x [expr {abs($pin_x / double($dbu) - $spine_left) < 1.0 ? $pin_x + 4 * $dbu : $pin_x - 4 * $dbu}]
  place_at $gate $gate_x $pin_y
  # The partition's clock pin is 15.8 fF. Run 113's ICGx2 took 75 ps into it
  # with a 130 ps slew at SS; the strongest gate of the kit's fastest flavour
  # is given instead.
  $gate swapMaster [[ord::get_db] findMaster $::env(PARTITION_GATE_CELL)]
  lappend gate_pins [set_aside [$gate findITerm CLK]]
}
puts "cts: [llength $macro_pins] macro and [llength $gate_pins] partition gate clock pins set aside"

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# A gate over hundreds of registers carries a subtree of its own, and its
# clock arrives ahead of its registers' by that subtree's delay, which its
# enable path loses. In run 119 one gate's clock led its registers' by 224 ps.
set gate_span 0
if {[info exists ::env(CLOCK_GATE_SPAN)]} {
  set gate_span $::env(CLOCK_GATE_SPAN)
}
clone_clock_gates $::env(CLOCK_GATE_SINKS) $::env(CLOCK_GATE_CLONE_CELL) $gate_span

# A gate that the cloning left whole stays where global placement put it,
# beside its enable logic. In run 140's tree (which run 144 continued)
# five gates of 16 registers each (u_regs.seed_staged) stood 48 to 84 um
# south of their registers, and after routing all their registers' clock
# pins read over 62 ps at SS (up to 196 ps; scripts/probes/leaf_slew.tcl),
# which the ECO then split onto buffers of their own, late against the
# other registers. With CLOCK_GATE_TO_REGISTERS = 1, each gate whose leaf, with
# the gate, spans more than CLOCK_GATE_SPAN um in half perimeter moves to
# its registers' centre, as the clones do. Gates of the partitions and
# result macros and gates that drive a port keep their places. In run 148
# twelve gates moved (453.5 um in all), no gate of the top's registers
# stood more than 21.3 um from its registers' centre after the tree, and
# the first ECO round split one leaf of 3 pins in place of 8 leaves of 85;
# that run also had the pin-access strips, and its ECO rounds ended worse
# than run 144's, so the step stays off by default.
proc move_gates_to_registers {span_um} {
  set block [ord::get_db_block]
  set span  [expr {int($span_um * [$block getDbUnitsPerMicron])}]
  set moved 0
  set distance 0.0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set sinks {}
    set blocks 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr blocks
      }
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend sinks [list $iterm [expr {int($x)}] [expr {int($y)}]]
    }
    if {$blocks || ![llength $sinks]} {
      continue
    }
    lassign [lrange [[$gate findITerm GCLK] getAvgXY] 1 2] gate_x gate_y
    set leaf [concat $sinks [list [list {} [expr {int($gate_x)}] [expr {int($gate_y)}]]]]
    if {[members_span $leaf] <= $span} {
      continue
    }
    set x 0
    set y 0
    foreach sink $sinks {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set distance [expr {$distance + (abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron])}]
    place_at $gate $x $y
    incr moved
  }
  puts [format "cts: %d clock gates moved to their registers, %.1f um in all" $moved $distance]
}
if {$gate_span > 0 && [info exists ::env(CLOCK_GATE_TO_REGISTERS)] && $::env(CLOCK_GATE_TO_REGISTERS)} {
  move_gates_to_registers $gate_span
}

# Each gate then drives its registers without a subtree of its own, sized
# by its sink count, and the tree builder is given only the clock ports'
# nets. In run 121 the builder put one to three buffer levels under each
# gate and balanced the branches with chains of up to seven delay buffers
# (185 ps ahead of the ungated registers' tree): the registers' arrivals
# spread from 411 to 514 ps at SS with a mean of 465 ps.
set tree_nets {}
if {[info exists ::env(CLOCK_GATE_SIZES)] && $::env(CLOCK_GATE_SIZES) ne ""} {
  set sizes [lmap entry [split $::env(CLOCK_GATE_SIZES) ,] {split $entry :}]
  size_clock_gates $sizes u_bank_gate*
  foreach port [split $::env(CLOCK_TREE_PORTS) ,] {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
  }
}

# The gates and the buffers below are placed by hand, so the legalizer
# settles them before the tree is built on the final positions.
detailed_placement

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

repair_clock_inverters

set tree_args {}
if {[llength $tree_nets]} {
  set tree_args [list -clk_nets $tree_nets]
}
clock_tree_synthesis \
  -root_buf $::env(CLOCK_BUFFER) \
  -buf_list $::env(CLOCK_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  {*}$tree_args

# ----------------------------------------------------------------------------
# Tree buffers at their loads
# ----------------------------------------------------------------------------

# The tree builder places each buffer above the leaves at a branch point of
# its own topology, which in the narrow spine can stand far from the loads
# that it drives. On run 128's top, clkbuf_4_7__f_clk stood 66 um south of
# the centroid of its nine leaf buffers on the spine's east side: their input
# slew at SS was 133 to 201 ps against about 70 ps on the other leaves, and
# the registers below four of them were clocked up to 60 ps after the rest
# (up to 552 ps at SS against a mean of 480 ps). Those registers hold the
# core's c_rdata captures and command registers beside u_bank1 and u_bank3,
# which made the skew out of u_bank3 87.4 ps and the flat hold miss out of
# it. Each buffer that drives three leaf buffers or more, and nothing else,
# and whose loads' centroid lies more than CLOCK_BUFFER_CENTROID_UM away
# moves there, so that the distance is carried by the single wire from its
# driver in place of a long wire to each of its loads. The branch points
# with two loads are left where the builder balanced them, and so is a
# buffer that also drives registers or a repeater: moved so on a first
# trial, clkbuf_1_1_0_clk_regs took the registers behind its repeater 57 ps
# later.
proc tree_buffers_to_loads {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set levels [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_([0-9]+)_} [$inst getName] -> level]} {
      dict lappend levels $level $inst
    }
  }
  set moved 0
  set distance_sum 0.0
  foreach level [lsort -integer -decreasing [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      set x 0.0
      set y 0.0
      set count 0
      set leaves 1
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          if {![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
            set leaves 0
          }
          set box [[$iterm getInst] getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr count
        }
      }
      if {$count < 3 || !$leaves} {
        continue
      }
      set x [expr {$x / $count}]
      set y [expr {$y / $count}]
      set box [$inst getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
      if {$distance > $limit_um} {
        puts [format "cts: %s moved %.1f um to the centroid of its %d loads" [$inst getName] $distance $count]
        place_at $inst $x $y
        incr moved
        set distance_sum [expr {$distance_sum + $distance}]
      }
    }
  }
  puts [format "cts: %d tree buffers moved to their loads, %.1f um in all" $moved $distance_sum]
}
tree_buffers_to_loads $::env(CLOCK_BUFFER_CENTROID_UM)

# ----------------------------------------------------------------------------
# Port buffer
# ----------------------------------------------------------------------------

# One strong buffer beside the clock port drives the register tree's root
# and, below, the branches. In run 113 the port itself drove the tree and
# seven branches: with the SDC's BUFx4 driver, the port net reached the
# branches 38 ps late with a 96 ps slew at SS.
set port_net [$block findNet $::env(CLOCK_PORT)]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] clkbuf_port]
set port_tree [odb::dbNet_create $block clknet_port]
$port_tree setSigType CLOCK
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $port_tree
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $port_tree
set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
place_at $port_buffer [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {[$port_box yMax] + 2 * $dbu}]
puts "cts: port buffer $::env(CLOCK_ROOT_BUFFER) drives [llength $port_loads] loads of $::env(CLOCK_PORT)"
detailed_placement

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Mean arrival at SS at the registers' clock pins, result macros left out.
proc flop_mean_arrival {} {
  set flop_sum 0.0
  set flop_count 0
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk]] {
    if {[[[$pin instance] cell] is_leaf] && ![string match *fakeram* [[[$pin instance] cell] name]]} {
      set flop_sum [expr {$flop_sum + [get_property $pin arrival_max_rise]}]
      incr flop_count
    }
  }
  return [expr {$flop_sum / $flop_count}]
}
set flop_mean [flop_mean_arrival]

# Each partition's views give its own mean register latency per corner,
# which the gate's branch must lead by.
set latency_file [file join $::env(BANK_VIEWS) $::env(BANK_MACRO)_slow.latency]
set bank_latency ""
set file [open $latency_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^slow\s+([0-9.]+)} $line -> value]} {
    set bank_latency $value
  }
}
close $file
if {$bank_latency eq ""} {
  error "cts: no slow latency in $latency_file"
}
# Each gate takes the size that brings its registers nearest the mean, in
# two rounds, since the mean moves with the sizes.
if {[llength $tree_nets]} {
  for {set round 0} {$round < 2} {incr round} {
    balance_clock_gates [split $::env(CLOCK_GATE_LADDER) ,] $flop_mean u_bank_gate* clk $::env(CLOCK_GATE_SLEW_PS)
    set flop_mean [flop_mean_arrival]
  }
}

set macro_target [expr {$flop_mean + $::env(MACRO_CLOCK_OFFSET)}]
set gate_target  [expr {$flop_mean - $bank_latency}]
puts [format "cts: mean flop arrival %.1f ps at SS, partition latency %.1f ps, gate target %.1f ps, macro target %.1f ps" \
  $flop_mean $bank_latency $gate_target $macro_target]

# ----------------------------------------------------------------------------
# Branches for the set-aside pins
# ----------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
set root [$block findNet [lindex [lindex $macro_pins 0] 1]]

# Every pin gets a branch of two buffers: one at a tap of the register
# tree and one beside the pin. The tap is the net on the path from the
# port to the pin's nearest leaf whose arrival plus the branch delay comes
# nearest the target.
set branches {}
set index 0
foreach {kind entries target} [list macro $macro_pins $macro_target gate $gate_pins $gate_target] {
  foreach entry $entries {
    set iterm [lindex $entry 0]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best ""
    set best_distance 0
    # A clock gate that drives its registers directly is a leaf sink.
    foreach net [leaf_nets $root [expr {[llength $tree_nets] > 0}]] {
      set distance [net_distance $net $x $y]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no leaf net of [$root getName]"
    }
    set name "${kind}_$index"
    set tap_buffer    [odb::dbInst_create $block $buffer_master "clkbuf_${name}_tap"]
    set branch_buffer [odb::dbInst_create $block $buffer_master "clkbuf_${name}_branch"]
    set trunk  [odb::dbNet_create $block "clknet_${name}_trunk"]
    set branch [odb::dbNet_create $block "clknet_${name}"]
    $trunk setSigType CLOCK
    $branch setSigType CLOCK
    [$tap_buffer findITerm Y] connect $trunk
    [$branch_buffer findITerm A] connect $trunk
    [$branch_buffer findITerm Y] connect $branch
    $iterm connect $branch
    if {$kind eq "macro"} {
      place_at $branch_buffer $x [expr {$y - 2 * [$buffer_master getHeight]}]
    } else {
      place_at $branch_buffer $x $y
    }
    lappend branches [list $name $tap_buffer $iterm $target [tree_path $best] $best]
    incr index
  }
}

# A long branch gets repeaters between its tap and its pin, evenly along
# the line. Two buffers alone took 284 to 351 ps from the clock port to the
# partition gates at mid-height, against a target of 210 ps.
set repeaters [dict create]
proc chain_repeaters {name tap_buffer branch_buffer} {
  global repeaters
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [$tap_buffer getMaster]
  if {[dict exists $repeaters $name]} {
    foreach inst [dict get $repeaters $name] {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  dict set repeaters $name {}
  set input [$branch_buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set start [$tap_buffer getBBox]
  set end   [$branch_buffer getBBox]
  set x0 [expr {([$start xMin] + [$start xMax]) / 2.0}]
  set y0 [expr {([$start yMin] + [$start yMax]) / 2.0}]
  set x1 [expr {([$end xMin] + [$end xMax]) / 2.0}]
  set y1 [expr {([$end yMin] + [$end yMax]) / 2.0}]
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set count [expr {int($distance / $::env(CLOCK_REPEATER_SPACING))}]
  set net [[$tap_buffer findITerm Y] getNet]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set inst [odb::dbInst_create $block $master "clkbuf_${name}_repeater_$index"]
    set next [odb::dbNet_create $block "clknet_${name}_repeater_$index"]
    $next setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    place_at $inst [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]
    dict lappend repeaters $name $inst
    set net $next
  }
  $input connect $net
}

# Three rounds: the first measures each branch from an estimate of 80 ps,
# the next two move the tap with the branch delay last measured, since a
# new tap changes the branch's length. A gate's branch counts to the
# gate's output, the partition's clock pin.
proc branch_rounds {} {
  global branches branch_delay branch_end dbu
  for {set round 0} {$round < 3} {incr round} {
    foreach entry $branches {
      lassign $entry name tap_buffer iterm target path
      set chosen ""
      foreach step $path {
        lassign $step net arrival
        # The port net keeps the port buffer as its only load.
        if {[$net getName] eq $::env(CLOCK_PORT)} {
          continue
        }
        set miss [expr {abs($arrival + [dict get $branch_delay $name] - $target)}]
        if {$chosen eq "" || $miss < $chosen_miss} {
          set chosen $net
          set chosen_miss $miss
        }
      }
      set input [$tap_buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $chosen
      set driver [driver_iterm $chosen]
      if {$driver eq ""} {
        set bterm [lindex [$chosen getBTerms] 0]
        set box [$bterm getBBox]
        set tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set tap_y [expr {([$box yMin] + [$box yMax]) / 2 + 4 * $dbu}]
      } else {
        lassign [lrange [$driver getAvgXY] 1 2] tap_x tap_y
      }
      place_at $tap_buffer $tap_x $tap_y
      chain_repeaters $name $tap_buffer [[driver_iterm [$iterm getNet]] getInst]
    }
    detailed_placement
    estimate_parasitics -placement
    foreach entry $branches {
      lassign $entry name tap_buffer iterm target path
      set tap_arrival 0.0
      set driver [driver_iterm [[$tap_buffer findITerm A] getNet]]
      if {$driver ne ""} {
        set tap_arrival [pin_arrival $driver]
      }
      set end $iterm
      if {[string match gate_* $name]} {
        set end [[$iterm getInst] findITerm GCLK]
      }
      set end_arrival [pin_arrival $end]
      dict set branch_delay $name [expr {$end_arrival - $tap_arrival}]
      dict set branch_end $name $end_arrival
      puts [format "cts: round %d %s tap %s at %.1f ps, end %.1f ps, target %.1f ps" $round $name \
        [[[$tap_buffer findITerm A] getNet] getName] $tap_arrival $end_arrival $target]
    }
  }
}

set branch_delay [dict create]
set branch_end [dict create]
foreach entry $branches {
  dict set branch_delay [lindex $entry 0] 80.0
}
branch_rounds

# Root delay. With the gates at the leaves the registers are clocked early
# against the partitions, whose own latency and the branch from the port
# to the far partitions' clock pins cannot be shortened: in the first such
# tree the registers' mean arrival was 363 ps at SS and the far gate's
# output 215 ps, against a target of 121 ps. A chain of buffers between
# the port buffer and the register tree's root delays every register and
# result macro alike, on the path that they share, until each gate's
# branch can meet its target.
if {[llength $tree_nets]} {
  set shortfall 0.0
  dict for {name end} $branch_end {
    if {[string match gate_* $name]} {
      set shortfall [expr {max($shortfall, $end - $gate_target)}]
    }
  }
  set stages [expr {int(ceil($shortfall / $::env(CLOCK_ROOT_STAGE_PS)))}]
  puts [format "cts: partition gates up to %.1f ps late, %d root delay stages" $shortfall $stages]
  if {$stages > 0} {
    insert_chain [$block findNet clknet_port] $stages $::env(CLOCK_BUFFER) clkbuf_root_delay clkbuf_*_tap
    detailed_placement
    estimate_parasitics -placement
    set flop_mean [flop_mean_arrival]
    set macro_target [expr {$flop_mean + $::env(MACRO_CLOCK_OFFSET)}]
    set gate_target  [expr {$flop_mean - $bank_latency}]
    puts [format "cts: mean flop arrival %.1f ps at SS after the root delay, gate target %.1f ps, macro target %.1f ps" \
      $flop_mean $gate_target $macro_target]
    set branches [lmap entry $branches {
      lassign $entry name tap_buffer iterm target path leaf
      list $name $tap_buffer $iterm [expr {[string match gate_* $name] ? $gate_target : $macro_target}] \
        [tree_path $leaf] $leaf
    }]
    branch_rounds
  }
}

# ----------------------------------------------------------------------------
# Early clock for the core reset
# ----------------------------------------------------------------------------

# The core reset leaves the ready stage after its synchronizer and reaches
# the enables of the partition gates and of many register gates, whose
# clocks arrive well ahead of the registers' own. Run 126's global route
# missed setup by 75.0 ps from u_core_reset_sync.released to the enable of
# u_bank_gate1, whose clock led the synchronizer's by 281 ps, and runs 123
# and 124 missed by up to 107 ps on the same reset tree. The synchronizer's
# registers and the ready stage (EARLY_CLOCK_REGISTERS) therefore take their
# clock through a buffer of their own from the clock net within
# EARLY_CLOCK_RADIUS_UM whose arrival leads the registers' mean by
# EARLY_CLOCK_LEAD_PS. Moved to the partition gates' branch, 294 ps earlier,
# the reset's short paths missed hold by up to 141 ps, so the lead is a part
# of that.
set early_sinks {}
foreach inst [$block getInsts] {
  foreach pattern [split $::env(EARLY_CLOCK_REGISTERS) ,] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend early_sinks [$inst findITerm CLK]
    }
  }
}
if {[llength $early_sinks]} {
  estimate_parasitics -placement
  set early_target [expr {[flop_mean_arrival] - $::env(EARLY_CLOCK_LEAD_PS) - $::env(EARLY_CLOCK_BUFFER_PS)}]
  set x 0.0
  set y 0.0
  foreach iterm $early_sinks {
    lassign [lrange [$iterm getAvgXY] 1 2] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $early_sinks]}]
    set y [expr {$y + $sink_y / [llength $early_sinks]}]
  }
  set early_source ""
  set early_miss 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $::env(EARLY_CLOCK_RADIUS_UM) * $dbu} {
      continue
    }
    set miss [expr {abs([pin_arrival $driver] - $early_target)}]
    if {$early_source eq "" || $miss < $early_miss} {
      set early_source $net
      set early_miss $miss
      set early_arrival [pin_arrival $driver]
    }
  }
  if {$early_source eq ""} {
    error "cts: no clock net within $::env(EARLY_CLOCK_RADIUS_UM) um of the core reset registers"
  }
  set early_buffer [odb::dbInst_create $block $buffer_master clkbuf_early_reset]
  set early_net [odb::dbNet_create $block clknet_early_reset]
  $early_net setSigType CLOCK
  [$early_buffer findITerm A] connect $early_source
  [$early_buffer findITerm Y] connect $early_net
  foreach iterm $early_sinks {
    $iterm disconnect
    $iterm connect $early_net
  }
  place_at $early_buffer $x $y
  puts [format "cts: %d core reset registers clocked from %s at %.1f ps, target %.1f ps at SS" \
    [llength $early_sinks] [$early_source getName] $early_arrival $early_target]
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# The chains were stitched by place before the tree existed, and run 116's
# hold repair put a buffer on nearly every scan input, between flops on
# leaves whose clocks differ.
scan_reorder_by_leaf [concat $::env(CORE_SCAN_CHAINS) $::env(RING_SCAN_CHAIN)] $::env(SYNC_FIRST_STAGE)

# ----------------------------------------------------------------------------
# Propagated clocks and port budgets
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

read_constraints $::env(SDC_FILE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

set reports $::env(REPORTS)
file mkdir $reports
report_clock_skew -setup -scenes slow -digits 1 > $reports/4_cts_skew_pre_repair.rpt
report_checks -path_delay max -scenes slow -digits 1 > $reports/4_cts_setup_pre_repair.rpt
report_checks -path_delay min -scenes fast -digits 1 > $reports/4_cts_hold_pre_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# scan_en is freed, so that the shift paths get their hold buffers too.
unset_case_analysis [get_ports scan_en]

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent 30 -verbose

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Flow checks and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set hold_scan_free [sta::worst_slack -min -scene fast]
set_case_analysis 0 [get_ports scan_en]
flow_checks $reports/4_cts

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 \
  > $reports/4_cts_hold_fast.rpt
report_clock_skew -setup -scenes slow -digits 1 > $reports/4_cts_skew_slow.rpt
report_clock_skew -hold  -scenes fast -digits 1 > $reports/4_cts_skew_fast.rpt
report_clock_latency -scenes slow -digits 1 > $reports/4_cts_latency_slow.rpt
report_crossings $reports/4_cts_crossings.txt

set summary [open $reports/4_cts_summary.txt w]
puts $summary [format "setup_wns_slow_ps       %.1f" [sta::worst_slack -max -scene slow]]
puts $summary [format "setup_tns_slow_ps       %.1f" [sta::total_negative_slack -max -scene slow]]
puts $summary [format "hold_wns_fast_ps        %.1f" [sta::worst_slack -min -scene fast]]
puts $summary [format "hold_wns_fast_scan_ps   %.1f" $hold_scan_free]
puts $summary [format "placed_cells            %d" [llength [$block getInsts]]]
close $summary

save_stage $::env(STAGE_ODB)
