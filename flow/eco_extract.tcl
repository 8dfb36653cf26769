# Extraction for the ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Extract in a session of its own
# Extraction rewrites the database's wires in a form that detailed routing then reads as broken. On a small trial
# design, detailed routing after extract_parasitics found 5,699 violations at once and stopped with DRT-0206, and
# without it found 4, so the ECO session only reads the SPEF written here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
file delete $::env(DESIGN_NAME).totCap
