set corner $::env(ECO_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES OF ONE CORNER
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_nldm_211120 INVBUF_%s_nldm_220122 OA_%s_nldm_211120 SEQ_%s_nldm_220123
      SIMPLE_%s_nldm_211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}_$corner].lib*]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN AND CONSTRAINTS
# As in the round's timing: wires, constraints, then wires again.
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(ECO_SPEF)

# MISSING ENDPOINTS
# The worst path to every endpoint that misses setup, with each cell on it:
# instance, cell and the delay of its arc (ps, the libraries' unit), for the
# classes and the swap estimate.
set table [open $::env(ECO_TABLE) w]
puts $table "slack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock\tcells"
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -unique_paths_to_endpoint]
foreach path_end $ends {
  set cells {}
  set previous_arrival {}
  set previous_pin {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous_pin ne {} && ![$pin is_top_level_port] && [get_property $pin direction] eq "output" } {
      set inst [$pin instance]
      lappend cells [format "%s:%s:%.1f" [get_full_name $inst] [get_property [$inst liberty_cell] name] \
        [expr {$arrival - $previous_arrival}]]
    }
    set previous_arrival $arrival
    set previous_pin $pin
  }
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  puts $table [format "%.1f\t%s\t%s\t%s\t%s\t%s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
    [join $cells " "]]
}
close $table
puts "PATHS [llength $ends] endpoints miss setup at $corner"
