# ============================================================================
# handoff_sdc.tcl : one mode's constraints written out resolved
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_libraries
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The port budgets count from the register nearest the mean clock arrival.
# The sourced helper finds that register only with the tree taken as built,
# and it then sets every clock propagated.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)

write_sdc -no_timestamp -digits 3 $::env(VIEW_OUT)

# Worst slacks, which the read-back of the written file must meet again
set slack [open $::env(VIEW_SLACK) w]
puts $slack [format "%.3f %.3f" [worst_slack -max] \
  [worst_slack -min]]
close $slack

puts "handoff: wrote $::env(VIEW_OUT) from $::env(VIEW_SDC) on $::env(VIEW_ODB)"
