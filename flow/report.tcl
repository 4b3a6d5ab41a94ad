# timing of a placed database in one mode; env: OUT, STAGE, MODE
source flow/read.tcl
read_db $::env(OUT)/$::env(STAGE).odb
read_sdc constraints/$::env(MODE).sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
