source flow/common.tcl
flow_load 2_1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# LEVEL GRID
flow_level_source pdn
pdngen
flow_level_source pdn_post

flow_save 2_2_pdn
