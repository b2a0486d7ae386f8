# Open a stage

source $::env(FLOW_DIR)/settings.tcl

# Hooks of the router
# A step can take options or commands that only the installed router has.
# They stand in HOOKS_DIR, one file a step, and a step without one runs on
# the plain commands.
proc source_hook {name} {
    if {![info exists ::env(HOOKS_DIR)]} return
    set hook [file join $::env(HOOKS_DIR) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# Load the corners
# A stage that sets corners before it sources this file times them all in one
# session, ss with the slow Liberty and ff with the fast. Other stages load the
# slow corner alone.
if {[info exists corners]} {
    set corner_libraries {ss SLOW_LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES}
    define_corners {*}$corners
    foreach corner $corners {
        foreach file $::env([dict get $corner_libraries $corner]) {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file $::env(SLOW_LIB_FILES) {
        read_liberty $file
    }
}
read_db $::env(RESULTS_DIR)/$input_stage.odb
source $::env(FLOW_COMMON)/read_constraints.tcl
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
