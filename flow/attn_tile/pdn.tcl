# Tile power grid

set input_stage 2_1_floorplan
source $::env(FLOW_COMMON)/open_stage.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
# M1 and M2 follow the rows, M3 straps tie the rails, and the M5 straps, which
# reach the rails through via stacks, are the supply pins.
define_pdn_grid -name tile -pins $::env(PDN_SUPPLY_PIN_LAYER)
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M3 -width $::env(PDN_M3_WIDTH) -spacing $::env(PDN_M3_SPACING) \
    -pitch $::env(PDN_M3_PITCH) -offset $::env(PDN_M3_OFFSET)
add_pdn_stripe -grid tile -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

set stage 2_2_pdn
source $::env(FLOW_COMMON)/save_stage.tcl
