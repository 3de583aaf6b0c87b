set corner $::env(ECO_CORNER)
set eco_corners [list $corner]
set eco_db $::env(ECO_DB)
set eco_spef $::env(ECO_SPEF)
set eco_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] read_design.tcl]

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
