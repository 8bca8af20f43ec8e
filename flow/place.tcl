# Global placement and scan chains

source flow/load.tcl
read_sdc $flow_sdc
source $::env(RC_SCRIPT)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# Bar cells that placement must not add
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp}

# Place cells
global_placement -timing_driven -routability_driven -density $place_density -random_seed 1
puts "place: global placement done"

# Stitch scan chains by location
source flow/scan_stitch.tcl

# Settle cells after stitching
global_placement -incremental -timing_driven -density $place_density

# Add spare cells at their grid points
source flow/spares.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
