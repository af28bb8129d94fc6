# gatesyn script: synthesis at the slow corner on the restricted libraries

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries
# Standard cells come first, because the first library sets the units (ps, fF).
# The memories' Liberty is in ns and is read last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)

# Flops without a scan twin of the same output polarity, falling-edge flops,
# latches and scan flops are left to the scan and layout steps.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# sources
set parameters {}
foreach pair $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $pair
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# registers
# Keep every register of the text, also constant and equal ones, so that
# sign-off's register checks and the equivalence check find them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates from register enables
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Units stay modules for counting, with logic optimised across their borders
set_keep_hierarchy -all -across

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# stages and hints guide the equivalence check
synthesize -stages $out/hints
write_hints $out/hints

# reports and netlist
report_results > $out/results.txt
report_design_area > $out/area.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/timing.txt
report_self_check > $out/self_check.txt
write_netlist -flat -paths $out/$top.v
