# global placement, scan stitching, repair and legalization
# env: OUT
source flow/read.tcl
read_db $::env(OUT)/floorplan.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count 8
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_decap_* sg13g2_fill_*}

# first placement, for the chain order
global_placement -density 0.45 -pad_left 1 -pad_right 1
source flow/scan_stitch.tcl

# placement with the chains and timing
global_placement -density 0.45 -pad_left 1 -pad_right 1 -timing_driven -routability_driven -incremental

# every port that switches gets a buffer of its own, so the chip sees one cell's load and drive
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Spare groups are placed on the timed and repaired placement and fixed there before the
# rest is legalized. On the first placement they missed cells that the timed pass moved
# by up to 130 um, and before repair they missed the buffers that it puts beside the
# macro pins at the east end of a channel, 309 um from every group.
source flow/spares.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
write_verilog $::env(OUT)/place.v
