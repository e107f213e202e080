# ============================================================================
# pdn.tcl : bank power grid with M6 straps as power pins
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_db $::env(FLOOR_ODB)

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

# M1 and M2 follow the rails, M5 and M6 run over the whole partition, the
# way macros included, and every M6 strap is a power pin that the top joins
# from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Way macros
# ----------------------------------------------------------------------------

# The macros bring VDD and VSS as M4 stripes, which the M5 straps above
# them pick up.
define_pdn_grid -name ways -voltage_domains CORE -macro -cells $::env(WAY_MACRO) \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid ways -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage $::env(STAGE_ODB)
