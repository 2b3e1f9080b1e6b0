# ============================================================================
# extract_routed.tcl : parasitics of a routed database
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that never writes the database back.
# EXTRACT_DB and EXTRACT_SPEF name the database and the parasitics file.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EXTRACT_DB)

# The layer file sets the via resistance on the cut layers, which the
# extraction reads. The Liberty files give it its units.
source $::env(LAYER_PARASITICS_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
