set build $::env(FLOW_BUILD)
set step $::env(ECO_STEP)
file mkdir $build/reports

# DESIGN
read_db $::env(ECO_INPUT_DB)
source flow/lib/platform.tcl
source flow/lib/parasitics.tcl
set top [ord::get_db_block]

# CONSTRAINTS
# The database holds a built clock tree, so port budgets count from it.
set ::clock_tree_built 1
read_sdc constraints/thp_top.func.sdc

# STEP
source flow/thp_top/setup.tcl
source flow/thp_top_eco/procs.tcl
source flow/thp_top_eco/$step.tcl
write_db $::env(ECO_OUTPUT_DB)
