# layout picture from a DEF; env: DEF, PNG
source flow/read.tcl
read_def $::env(DEF)
gui::set_display_controls "*" visible true
gui::set_display_controls "Instances/Physical*" visible false
save_image -resolution 2.0 $::env(PNG)
