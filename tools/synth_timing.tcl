# LIBRARIES
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $::env(SYNTH_LIB_DIR)/asap7sc7p5t_*_${vt}_SS_nldm_*.lib]] { read_liberty $lib }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

# DESIGN
# No parasitics and no wire load model are read, so wires take no time.
read_verilog $::env(SYNTH_NETLIST)
link_design mxu_seq
read_sdc $::env(SYNTH_SDC)

# REPORTS
set out $::env(SYNTH_TIMING_OUT)
check_setup -verbose > $out/check_setup.txt
report_checks -path_delay max -group_path_count 10 -format end > $out/setup_end.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $out/hold_end.txt
report_clock_properties > $out/clocks.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
