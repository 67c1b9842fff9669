# ==========================================================================
# handoff_spef.tcl  extracted wires of a final layout
# ==========================================================================

# The final database carries the kit's via resistances, which the
# extraction reads from its cut layers.
read_db $::env(HANDOFF_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
