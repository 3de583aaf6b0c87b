lassign $argv out_dir lib_dir entries sdc
set sources [lrange $argv 4 end]
set_thread_count 4

# LIBRARIES
# The slow corner of every Vt, LVT first so that its units (ps, fF) hold; the SRAM macros come last and stay
# black boxes.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
    }
}
# The macros are the design description's, passed by the make include.
set platform $::env(FLOW_HOME)/platforms/asap7
set macros $::env(SYNTH_MACROS)
foreach macro $macros { read_liberty $platform/lib/NLDM/$macro.lib }

# LAYOUT ESTIMATE
# Wires of the kit's layers, with the platform's correlated RC values.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
flow_source $platform/setRC.tcl

# Paths between registers get a 5% derate on top of the constraints' own, as a margin for placement.
set_layout_estimate -figures {derate 0.05}

# The platform's barred cells, and DFFHQx4 and DFFLQx4, whose Q output has no scan flop to swap with. Clock gates
# are barred from inference only; the instantiated ones stay.
# A level may bar more cells (SYNTH_DONT_USE), such as the low-power revision's full adders, whose arcs from
# CON to SN the timing model writer leaves out.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
if { [info exists ::env(SYNTH_DONT_USE)] } {
    lappend dont_use {*}$::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# REGISTERS
# Every register of the RTL keeps its name and its polarity, constant and equal ones too, so that the sign-off
# comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set defines {}
foreach name $::env(SYNTH_DEFINES) {
    lappend defines -define $name
}
read_rtl -top mxu_seq -parameter SCOREBOARD_ENTRIES=$entries {*}$defines $sources
set_reset_inputs {rst_n csr_aresetn}
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the clock tree is taken as of no depth.
# Without this the outputs would lose, and the inputs gain, the estimated insertion delay.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/mxu_seq.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# Cells by Vt flavour, from the suffix of the cell name (_L, _R, _SL); macros and other cells are counted apart.
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    set flavour other
    regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour
    dict incr counts $flavour
}
set total 0
dict for {flavour count} $counts { incr total $count }
set report [open $out_dir/cell_count.txt w]
puts $report "SCOREBOARD_ENTRIES $entries"
puts $report "cells $total"
dict for {flavour count} $counts {
    puts $report [format "%-6s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report
