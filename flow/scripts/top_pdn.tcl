# ============================================================================
# top_pdn.tcl : top power grid, partition joins and bump feeds
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_libraries
read_layouts
read_db $::env(FLOOR_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The spine has the partition's lower grid: rails on M1 and M2, straps on
# M5 and M6. M7 to M9 run over the whole die. M7 picks up the partitions'
# M6 straps, and M8 and M9 carry the current down from the bumps.
set pitch $::env(STRAP_PITCH)
set upper $::env(UPPER_STRAP_PITCH)

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$upper / 2 - 0.544}] \
  -pitch $upper -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$upper / 2 - 1.6}] \
  -pitch $upper -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$upper / 2 - 1.6}] \
  -pitch $upper -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default V6 and V8 arrays put cuts closer than the deck allows, so
# both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions and result macros
# ----------------------------------------------------------------------------

# Each partition brings its M6 straps as power pins, joined from M7.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(BANK_MACRO)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

# The result macros bring M4 stripes, which the M5 straps above them pick
# up.
define_pdn_grid -name results -voltage_domains CORE -macro -cells $::env(RESULT_MACRO) \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid results -layers {M4 M5}

# The partition's LEF obstructs only its core, and pdngen would run spine
# straps through the partition's margins. Obstructions over each whole
# outline keep M1 to M6 out while the grid is built.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The top has no supply ports. It is fed from the bumps above M9.
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# ----------------------------------------------------------------------------
# Bump feeds
# ----------------------------------------------------------------------------

# Bumps of 16 um stand on a 25 um checkerboard centred on the die, VDD
# where the row and column numbers add up to an even number and VSS where
# they add up to an odd one, so each rail has a bump every 50 um in x and
# y. Only bumps whose footprint lies wholly on the die are kept. Each bump
# feeds the grid over its footprint: on each M9 strap of its own net that
# passes under it, a row of points one strap width apart covers the strap's
# length under the bump. One point per strap at the bump's centre line read
# 3.25% of drop on VDD (run 113), since all of a bump's current then left
# through a single strap width.
set bump_pitch 25.0
set bump_size  16.0
set die [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set centre_x   [expr {$die_width / 2}]
set centre_y   [expr {$die_height / 2}]
set columns    [expr {int(floor(($centre_x - $bump_size / 2) / $bump_pitch))}]
set rows       [expr {int(floor(($centre_y - $bump_size / 2) / $bump_pitch))}]

set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        set strap_width [expr {double([$wire xMax] - [$wire xMin]) / $dbu}]
      }
    }
  }
}

set feeds [open $::env(REPORTS)/bump_feeds.txt w]
puts $feeds "# net  bump_x  bump_y  feed points on M9 (x y)"
set bumps 0
for {set column [expr {-$columns}]} {$column <= $columns} {incr column} {
  for {set row [expr {-$rows}]} {$row <= $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$centre_x + $column * $bump_pitch}]
    set y [expr {$centre_y + $row * $bump_pitch}]
    set points {}
    set steps [expr {int(floor($bump_size / $strap_width))}]
    # A footprint at the die's edge reaches past the strap's end, where a
    # point would lie on no wire (run 116), so such points are left out.
    foreach strap [lsort -unique -index 0 -real [dict get $straps $net]] {
      lassign $strap strap_x strap_bottom strap_top
      if {abs($strap_x - $x) <= $bump_size / 2} {
        for {set step 0} {$step < $steps} {incr step} {
          set point_y [expr {$y - $bump_size / 2 + ($step + 0.5) * $bump_size / $steps}]
          if {$point_y >= $strap_bottom && $point_y <= $strap_top} {
            lappend points [format "%.3f %.3f" $strap_x $point_y]
          }
        }
      }
    }
    if {![llength $points]} {
      error "pdn: no $net strap on M9 under the bump at $x $y"
    }
    puts $feeds [format "%-4s %8.3f %8.3f  %s" $net $x $y [join $points ", "]]
    incr bumps
  }
}
close $feeds
puts "pdn: $bumps bumps, feed points in $::env(REPORTS)/bump_feeds.txt"

save_stage $::env(STAGE_ODB)
