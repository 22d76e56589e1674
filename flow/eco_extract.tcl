# Extract the routed design for the ECO

source flow/settings.tcl
open_checkpoint $::env(ECO_EXTRACT_DB)

# Extract in a session of its own
# Extraction drops the router's patches from the database that it reads, so
# the ECO reads the result as SPEF into a fresh copy of the routed design.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
