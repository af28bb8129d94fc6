# Setup timing of the synthesized netlist at the slow corner, with ideal clocks and no wires

foreach lib $::env(STA_LIBS) {
    read_liberty $lib
}
read_verilog $::env(STA_NETLIST)
link_design $::env(STA_TOP)
read_sdc $::env(STA_SDC)

check_setup -verbose
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout cap slew}
report_worst_slack -max -digits 1
report_tns -digits 1
