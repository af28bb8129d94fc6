# Release 2.2 ECO: the spliced DEF as the layout's final database

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

read_libraries
read_def [file join $layout_dir final.def]
check_placement -verbose
write_db [file join $layout_dir final.odb]
write_db [file join $layout_dir eco.odb]
