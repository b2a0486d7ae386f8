# Spare ECO: routed database

source $::env(FLOW_DIR)/settings.tcl
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $file
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
puts "saved [file rootname [file tail $::env(ECO_DB)]]"
