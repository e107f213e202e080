# ============================================================================
# top_eco.tcl : the top's ECO stage, eco.tcl with two additions
# ============================================================================

# The partition runs eco.tcl as it stands. At the top, the ECO's
# repair_design, which eco.tcl calls once the extracted timing shows a miss,
# is preceded by a clock driver upsizing and given a slew margin.
#
# Clock slew: after run 113's ECO, sign-off found 33 register clock pins
# over the 60 ps clock slew limit at TT, the worst at 96 ps, on leaf nets of
# the register tree and of the gates that synthesis inferred. Each driver
# of a register clock pin whose extracted slew at SS exceeds
# ECO_CLOCK_SLEW_PS takes the next size of its own kind, up to
# ECO_CLOCK_ROUNDS times, and the sinks still over it then move to a
# buffer of their own; the wires are routed again with all others.
#
# Data slew: the resizer judges slew on the global route's estimate, which
# reads lower than sign-off's extraction at SS: after run 113's ECO, 62
# pins were still over the 320 ps limit, the worst at 397 ps. repair_design
# therefore aims ECO_SLEW_MARGIN percent below the limit.

set ::clock_driver_ladders {
  {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

proc next_clock_driver {master} {
  foreach ladder $::clock_driver_ladders {
    set index [lsearch -exact $ladder $master]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]
    }
  }
  return ""
}

proc upsize_clock_drivers {} {
  for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
    # A swapped master leaves the slews stale until timing is found again.
    sta::find_timing
    set drivers [dict create]
    set over 0
    foreach pin [sta::all_registers -clock_pins] {
      set slew [get_property $pin slew_max_rise]
      if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW_PS)} {
        continue
      }
      incr over
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        dict set drivers [get_full_name $inst] $inst
      }
    }
    set resized 0
    dict for {name inst} $drivers {
      set next [next_clock_driver [get_property $inst ref_name]]
      if {$next ne ""} {
        replace_cell $inst $next
        incr resized
      }
    }
    puts "eco: clock round $round, $over register clock pins over $::env(ECO_CLOCK_SLEW_PS) ps at SS, $resized of [dict size $drivers] drivers upsized"
    if {!$resized} {
      break
    }
  }
}

# A leaf whose sinks stay over the bar once its driver is the largest is
# slow by its wire. Its slow sinks then move to a new buffer at their
# centre, so that their wire is short.
proc split_slow_clock_leaves {} {
  sta::find_timing
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW_PS)} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  set moved 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_LEAF_BUFFER) -load_pins $pins \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
      -buffer_name clkbuf_eco_leaf_$index -net_name clknet_eco_leaf_$index
    incr index
    incr moved $count
  }
  puts "eco: $moved register clock pins over $::env(ECO_CLOCK_SLEW_PS) ps at SS moved from $index leaf nets to a buffer of their own"
}

# Parasitics of the repair: without an estimate source the resizer timed
# every net that it changed with wire load models, which this kit leaves
# empty, so in run 116 the repair ended at +5.7 ps and the extraction after
# the reroute read -32.2 ps. The placement's estimate becomes the source,
# and the extraction is read again over it, so that only changed nets take
# the estimate. The global route cannot serve: a routed database read in a
# new session holds none, and one built over the detailed wires left nets
# routed to only some of their pins (RSZ-0074, run 119).
proc reread_extraction {} {
  set spef [file join $::env(REPORTS) ${::stage}_extracted.spef]
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Skew at the port registers: the top's registers that launch into a
# partition are clocked from 413.7 ps at SS, and the partition's port
# registers up to 471.7 ps, so that check-levels on run 155 read 54.2 ps
# from bank_rst_n[0] into u_bank0 against 47 ps, and 54.0 and 53.5 from
# cmd_op[2] and cmd_op[1]. The registers named in ECO_LATE_CLOCK_FILE (one
# instance a line, '#' starts a comment) move to a clock buffer of their
# own (ECO_LATE_CLOCK_BUFFER), one for each leaf net that drives them,
# which clocks them later by the buffer's delay; the hold repair that
# follows sees the later clock. Their setup into the partitions has more
# than 440 ps to spare (sign-off of run 155).
# Each register's clock pin by the register's name.
proc register_clock_pins {} {
  set registers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
  }
  return $registers
}

proc late_clock_registers {} {
  if {![info exists ::env(ECO_LATE_CLOCK_FILE)] || $::env(ECO_LATE_CLOCK_FILE) eq ""} {
    return {}
  }
  set names {}
  set file [open $::env(ECO_LATE_CLOCK_FILE)]
  foreach line [split [read $file] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $file
  return $names
}

proc delay_late_clock_registers {} {
  set names [late_clock_registers]
  if {![llength $names]} {
    return
  }
  set registers [register_clock_pins]
  set groups [dict create]
  foreach name $names {
    if {![dict exists $registers $name]} {
      error "eco: ECO_LATE_CLOCK_FILE names $name, which is no register"
    }
    set pin [dict get $registers $name]
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  sta::find_timing
  set index 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {net pins} $groups {
    set x 0.0
    set y 0.0
    set before {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      lappend before [format %.1f [get_property $pin arrival_max_rise]]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $::env(ECO_LATE_CLOCK_BUFFER) -load_pins $pins \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
      -buffer_name clkbuf_eco_late_$index -net_name clknet_eco_late_$index
    puts "eco: $count registers on $net moved to clkbuf_eco_late_$index (arrival at SS before: $before ps)"
    incr index
  }
  sta::find_timing
  foreach name $names {
    set pin [dict get $registers $name]
    puts [format "eco: %s clocked at %.1f ps at SS" $name [get_property $pin arrival_max_rise]]
  }
}

# The clock drivers are upsized and the slow leaves split before the
# incremental global route starts, so that their new nets are routed with
# the repair's. A round's own clock steps (ECO_EXTRA_TCL) follow them.
set ::eco_clock_steps {upsize_clock_drivers split_slow_clock_leaves delay_late_clock_registers}
if {[info exists ::env(ECO_EXTRA_TCL)] && $::env(ECO_EXTRA_TCL) ne ""} {
  source $::env(ECO_EXTRA_TCL)
}

rename global_route global_route_once
proc global_route {args} {
  if {"-start_incremental" in $args} {
    foreach step $::eco_clock_steps {
      $step
    }
  }
  global_route_once {*}$args
}

# Legalisation holds every cell that the repair left as it was. Without
# that, the legalizer moved cells by 3,953 um in all (11.8 um at most) in
# run 122's ECO and by 10,000 um (21.1 um) in run 127's first round, and
# the reroute then found another placement than the one extracted. With
# the unchanged cells held, the legalizer can find no site for a buffer
# that the repair put far inside a blockage (wire8081 in run 119's first
# ECO, wire9138 in run 125). The held cells within ECO_FREE_RADIUS_UM of a
# new or changed cell are then freed, and at last every cell.
proc changed_instances {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]
        || [dict get $::before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc free_held_near {held centres radius} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tile [expr {int($radius * $dbu)}]
  set tiles [dict create]
  foreach inst $centres {
    lassign [$inst getLocation] x y
    dict set tiles "[expr {$x / $tile}],[expr {$y / $tile}]" 1
  }
  set freed 0
  foreach inst $held {
    lassign [$inst getLocation] x y
    set column [expr {$x / $tile}]
    set row [expr {$y / $tile}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[$inst getPlacementStatus] eq "LOCKED"
            && [dict exists $tiles "[expr {$column + $dx}],[expr {$row + $dy}]"]} {
          $inst setPlacementStatus PLACED
          incr freed
        }
      }
    }
  }
  return $freed
}

# The instances that a failed legalisation names in its JSON report.
proc legalisation_failures {report} {
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set failed [dict create]
  foreach {match name} [regexp -all -inline {"name"\s*:\s*"([^"]*)"} $text] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $inst ne ""} {
      dict set failed $name $inst
    }
  }
  return [dict values $failed]
}

# With ECO_REROUTE=changed, eco.tcl locks the unchanged cells itself
# before it calls the legalizer. In runs 125 and 130 this wrapper then
# found no placed cell to hold, could not free any near the new cells when
# legalisation failed, and freed all of them: 35,421 cells moved, and the
# partial reroute met 930,882 violations. The wrapper therefore takes
# eco.tcl's locked cells back first and holds them by its own rule.
rename detailed_placement detailed_placement_once
proc detailed_placement {args} {
  if {$::off_block_rounds > 0} {
    move_new_cells_off_blocks
  }
  if {[info exists ::locked]} {
    foreach inst $::locked {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  set held {}
  if {$::env(ECO_HOLD_UNCHANGED)} {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $name]
          && [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    puts "eco: [llength $held] unchanged cells held in place during legalisation"
  }
  # With ECO_FREE_FAILED=1 a failed legalisation first frees the held
  # cells near the cells that it could not place, which its report names:
  # in runs 141, 144 and 145 these were a few repair buffers in the 3.7 um
  # rows beside the result macros, and freeing the cells near every change
  # freed 13,210 to 24,996 of about 29,000 (2,605 near the failed ones).
  set radius $::env(ECO_FREE_RADIUS_UM)
  set report [file join $::env(REPORTS) ${::stage}_legalisation.json]
  file delete -force $report
  set placed [expr {![catch {detailed_placement_once -report_file_name $report {*}$args} message]}]
  if {!$placed && [info exists ::env(ECO_FREE_FAILED)] && $::env(ECO_FREE_FAILED)} {
    set failed [legalisation_failures $report]
    set freed [free_held_near $held $failed $radius]
    puts "eco: legalisation failed with unchanged cells held ($message) on [llength $failed] cells, repeated with $freed cells within $radius um of them freed"
    if {[llength $failed]} {
      set placed [expr {![catch {detailed_placement_once {*}$args} message]}]
    }
  }
  if {!$placed} {
    set freed [free_held_near $held [changed_instances] $radius]
    puts "eco: legalisation failed with unchanged cells held ($message), repeated with $freed more cells within $radius um of a changed cell freed"
    set placed [expr {![catch {detailed_placement_once {*}$args} message]}]
  }
  if {!$placed} {
    set freed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        incr freed
      }
    }
    puts "eco: legalisation failed again ($message), repeated with $freed cells freed"
    detailed_placement_once {*}$args
  }
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Every wire is taken up before the detailed route (ECO_REROUTE=all). With
# ECO_GUIDES=new the global route is then built again from the empty
# design, as the route stages build it: on the incremental route's guides,
# run 120's reroute of a large repair still had 18,060 violations after
# three iterations, where its first detailed route had 3,774. A small
# repair keeps the guides (ECO_GUIDES=keep), so that every net is routed
# again along its old path.
#
# With ECO_REROUTE=changed, eco.tcl takes up every wire when the partial
# reroute stops (DRT-1231). A full reroute on the incremental route's
# guides still had 5,902 violations after seven iterations in run 125, so
# the global route is then built again as with ECO_GUIDES=new.
proc routed_signal_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Nets that the detailed route left without wires. In run 161's second
# round the late clock net of eight registers got no guide from the
# incremental global route and no wire, while the router reported no
# violation. A plain global route on that database routed that net alone
# (20 um), so it is run here, and the router, which still holds every
# other route, routes the new guides.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

proc route_unrouted_nets {args} {
  set nets [unrouted_nets]
  if {![llength $nets]} {
    return
  }
  puts "eco: [llength $nets] nets without wires after the detailed route: [lmap net $nets {$net getName}]"
  global_route_once
  detailed_route_once {*}$args
  set nets [unrouted_nets]
  if {[llength $nets]} {
    error "eco: [llength $nets] nets still without wires: [lmap net $nets {$net getName}]"
  }
}

rename detailed_route detailed_route_once
proc detailed_route {args} {
  if {$::env(ECO_GUIDES) ni {new keep}} {
    error "eco: ECO_GUIDES is '$::env(ECO_GUIDES)', not new or keep"
  }
  set new_guides [expr {$::env(ECO_REROUTE) eq "all" && $::env(ECO_GUIDES) eq "new"}]
  if {!$new_guides && $::env(ECO_REROUTE) eq "changed"} {
    set routed [routed_signal_nets]
    puts "eco: $routed signal nets keep their wires"
    if {$routed == 0} {
      puts "eco: every wire was taken up, so the global route is built again"
      set new_guides 1
    }
  }
  if {$new_guides} {
    global_route_once -congestion_report_file [file join $::env(REPORTS) ${::stage}_congestion_full.rpt]
  }
  detailed_route_once {*}$args
  route_unrouted_nets {*}$args
  for {set pass 1} {$pass <= $::routed_passes} {incr pass} {
    if {![routed_pass $pass]} {
      break
    }
    detailed_route_once {*}$args
    route_unrouted_nets {*}$args
  }
}

# Passes on the routed database, in the session that routed it.
# Each reroute of every net moved the extracted figures: the slew misses
# after the ECO rounds of runs 136 to 147 (60, 3, 17, 28) sat on nets
# whose new guides ran 3 to 5 times their pins' distance through the
# columns beside the result macros, and run 147's third round on run
# 144's database moved setup from +13.2 to -128.3 ps with 242 cells
# changed. A router started in a new session on a routed database routes
# every net again (1,925,598 violations after the first iteration with 14
# nets taken up, run 152), so the misses are repaired here, while the
# router still holds its own routes: the slew is read on the route's
# extraction, repair_design buffers the slow nets with the slew margin,
# the new cells go onto free row spots (two
# rounds) with every other cell held, a failed legalisation frees only the
# cells near the ones it could not place (as ECO_FREE_FAILED=1), and the
# router then takes up only what changed.
# A pass repairs setup and hold on the same extraction as well, with the
# round's margins, where they miss. ECO_ROUTED_PASSES (default 0) passes
# at most.
set ::routed_passes [expr {[info exists ::env(ECO_ROUTED_PASSES)] ? $::env(ECO_ROUTED_PASSES) : 0}]

# The pass reads the route's figures from an extraction made by a second
# OpenROAD process on a copy of the database, since extraction here would
# drop the router's patches from the routes that the router still holds
# (see eco.tcl). The global route's own estimate cannot serve: repair_design
# on it stopped on a net routed to only some of its pins (RSZ-0074, runs
# 153 and 154).
# The copy stays in the reports as the database routed before the pass.
proc extract_copy {pass} {
  set base [file join $::env(REPORTS) ${::stage}_pass_${pass}]
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  exec openroad -no_splash -threads 1 -exit $base.tcl >& $base.log
  return $base.spef
}

proc routed_pass {pass} {
  set spef [extract_copy $pass]
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  lassign [slack_summary] setup hold hold_scan misses
  puts [format "eco: pass %d on the route's extraction: setup %.1f ps, hold %.1f ps, hold with scan_en free %.1f ps, %d slew or capacitance misses" \
    $pass $setup $hold $hold_scan $misses]
  if {$setup >= 0 && $hold_scan >= 0 && $misses == 0} {
    return 0
  }
  report_check_types -max_slew -max_capacitance -violators \
    > [file join $::env(REPORTS) ${::stage}_pass_${pass}_electrical.rpt]
  report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 \
    > [file join $::env(REPORTS) ${::stage}_pass_${pass}_setup.rpt]
  set ::before [cell_states]
  global_route_once -start_incremental
  unset_case_analysis [get_ports scan_en]
  if {$misses} {
    repair_design_without_margin -slew_margin $::env(ECO_SLEW_MARGIN)
    for {set round 1} {$round <= 2} {incr round} {
      if {![move_new_cells_off_blocks]} {
        break
      }
      repair_design_without_margin -slew_margin $::env(ECO_SLEW_MARGIN)
    }
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
  }
  if {$hold_scan < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
      -max_buffer_percent 10 -verbose
  }
  set_case_analysis 0 [get_ports scan_en]
  set ::env(ECO_FREE_FAILED) 1
  detailed_placement
  check_placement -verbose
  global_connect
  set changed [llength [changed_instances]]
  global_route_once -end_incremental \
    -congestion_report_file [file join $::env(REPORTS) ${::stage}_congestion_pass_${pass}.rpt]
  puts "eco: pass $pass, $changed cells added or changed"
  return [expr {$changed > 0}]
}

# The clock pins of the registers at which the given paths end.
proc capture_clock_pins {paths} {
  set registers [register_clock_pins]
  set clock_pins [dict create]
  foreach path $paths {
    set name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {[dict exists $registers $name]} {
      dict set clock_pins $name [dict get $registers $name]
    }
  }
  return [dict values $clock_pins]
}

# Hold out of the partitions: flat timing of both levels on run 122 read
# -10.5 ps at FF from u_bank3's result registers into the core's c_rdata
# registers, where the partition's views read the same paths about 11 ps
# better. While the hold repair runs, every register that a partition
# output reaches takes ECO_BOUNDARY_HOLD_PS of hold uncertainty at its clock
# pin in place of the clock's own, so that those paths keep the views'
# error as margin.
proc boundary_capture_clock_pins {} {
  set outputs [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"]
  return [capture_clock_pins [find_timing_paths -through $outputs -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -slack_max $::env(ECO_BOUNDARY_HOLD_PS)]]
}

# Hold from the input ports: the top's constraints time an input from the
# mean clock arrival at the top's registers, and flat timing of both
# levels from the mean over both levels' registers. On run 155 the flat
# reference arrived about 16 ps earlier at FF in shift mode, and flat
# timing read -2.8 ps of hold on 14 ends behind lkp_req_tag, ins_data,
# lkp_req_key and scan_in, which sign-off passed at +13.5 ps and more.
# While the hold repair runs, every register that an input port reaches
# within ECO_PORT_HOLD_PS plus the hold margin takes ECO_PORT_HOLD_PS of
# hold uncertainty at its clock pin (in place of the clock's own), as the
# registers behind partition outputs do. The ports in ECO_PORT_HOLD_SKIP
# (scan_en, which either mode holds constant) are left out.
proc port_capture_clock_pins {} {
  set skip [expr {[info exists ::env(ECO_PORT_HOLD_SKIP)] ? [split $::env(ECO_PORT_HOLD_SKIP) ,] : {scan_en}}]
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $skip} {
      lappend ports $port
    }
  }
  return [capture_clock_pins [find_timing_paths -from $ports -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -slack_max [expr {$::env(ECO_PORT_HOLD_PS) + $::env(HOLD_MARGIN)}]]]
}

rename repair_timing repair_timing_without_boundary
proc repair_timing {args} {
  set boundary [expr {[info exists ::env(ECO_BOUNDARY_HOLD_PS)] ? $::env(ECO_BOUNDARY_HOLD_PS) : ""}]
  set port [expr {[info exists ::env(ECO_PORT_HOLD_PS)] ? $::env(ECO_PORT_HOLD_PS) : ""}]
  if {"-hold" ni $args || ($boundary eq "" && $port eq "")} {
    return [repair_timing_without_boundary {*}$args]
  }
  # Each register takes the larger of the two where both apply.
  set margins [dict create]
  if {$boundary ne ""} {
    set pins [boundary_capture_clock_pins]
    puts "eco: [llength $pins] registers capture partition outputs, hold uncertainty $boundary ps there during the hold repair"
    foreach pin $pins {
      dict set margins [get_full_name $pin] [list $pin $boundary]
    }
  }
  if {$port ne ""} {
    set pins [port_capture_clock_pins]
    puts "eco: [llength $pins] registers capture input ports within [expr {$port + $::env(HOLD_MARGIN)}] ps of hold, hold uncertainty $port ps there during the hold repair"
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![dict exists $margins $name] || [lindex [dict get $margins $name] 1] < $port} {
        dict set margins $name [list $pin $port]
      }
    }
  }
  set all {}
  dict for {name entry} $margins {
    lassign $entry pin ps
    set_clock_uncertainty -hold $ps $pin
    lappend all $pin
  }
  repair_timing_without_boundary {*}$args
  if {[llength $all]} {
    unset_clock_uncertainty -hold $all
  }
}

# Buffers on legal ground: repair_design places its wire buffers along the
# net's Steiner tree, and on nets that cross a result macro or the plain
# channel between two partitions some land where no row is. In run 136's
# first round eleven of them (wire*, load_slew*) found no site with the
# unchanged cells held, the legalizer then freed 24,996 cells, and the
# partition inputs that they drive stayed up to 549 ps slow after the
# reroute. Each new cell off the rows or on a block's halo moves to the
# nearest row spot clear of every block and halo, and repair_design runs
# again on the moved buffers' nets, at most ECO_OFF_BLOCK_ROUNDS times.
set ::off_block_rounds [expr {[info exists ::env(ECO_OFF_BLOCK_ROUNDS)] ? $::env(ECO_OFF_BLOCK_ROUNDS) : 0}]

proc block_boxes {} {
  set block [ord::get_db_block]
  set halo [expr {round(($::env(MACRO_HALO) + 0.1) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc row_boxes {} {
  set boxes {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc overlaps_block {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

proc on_a_row {rows x y w} {
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$y >= $ry0 && $y < $ry1 && $x >= $rx0 && $x + $w <= $rx1} {
      return 1
    }
  }
  return 0
}

proc move_new_cells_off_blocks {} {
  set block [ord::get_db_block]
  set blocks [block_boxes]
  set rows [row_boxes]
  set moved 0
  set stuck 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::before [$inst getName]] || [$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set w [$master getWidth]
    set h [$master getHeight]
    if {![overlaps_block $blocks $x $y [expr {$x + $w}] [expr {$y + $h}]]
        && [on_a_row $rows $x $y $w]} {
      continue
    }
    set best ""
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      if {abs($ry0 - $y) > 200 * $h} {
        continue
      }
      set spots [list [expr {min(max($x, $rx0), $rx1 - $w)}]]
      foreach box $blocks {
        lassign $box bx0 by0 bx1 by1
        if {$ry0 < $by1 && $ry0 + $h > $by0} {
          lappend spots [expr {$bx0 - $w}] $bx1
        }
      }
      foreach nx $spots {
        if {$nx < $rx0 || $nx + $w > $rx1
            || [overlaps_block $blocks $nx $ry0 [expr {$nx + $w}] [expr {$ry0 + $h}]]} {
          continue
        }
        set distance [expr {abs($nx - $x) + abs($ry0 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $nx $ry0]
        }
      }
    }
    if {$best eq ""} {
      incr stuck
      continue
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  puts "eco: $moved new cells moved to the nearest free row spot, $stuck with none found"
  return $moved
}

rename repair_design repair_design_without_margin
proc repair_design {args} {
  estimate_parasitics -placement
  reread_extraction
  repair_design_without_margin -slew_margin $::env(ECO_SLEW_MARGIN) {*}$args
  for {set round 1} {$round <= $::off_block_rounds} {incr round} {
    if {![move_new_cells_off_blocks]} {
      break
    }
    repair_design_without_margin -slew_margin $::env(ECO_SLEW_MARGIN) {*}$args
  }
}

source [file join [file dirname [info script]] eco.tcl]
