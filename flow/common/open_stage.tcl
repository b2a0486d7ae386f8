# Open a stage

source $::env(FLOW_DIR)/settings.tcl
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/$input_stage.odb
source $::env(FLOW_COMMON)/read_constraints.tcl
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
