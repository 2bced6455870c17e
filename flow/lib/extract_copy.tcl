read_db $::env(FLOW_EXTRACT_DB)
source flow/lib/platform.tcl
source flow/lib/parasitics.tcl
extract_routed $::env(FLOW_EXTRACT_PREFIX)
