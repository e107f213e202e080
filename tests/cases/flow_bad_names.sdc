# ============================================================================
# flow_bad_names.sdc : bank constraints naming a port that does not exist
# ============================================================================

source constraints/exm_bank.func.sdc
set_false_path -hold -from [get_ports cmd_opcode*]
