set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The kit's cell libraries of one corner in every Vt, then the level's SRAM
# macros (HANDOFF_MACROS), whose only view is typical and serves every corner.
proc read_corner_libraries { corner args } {
  global nldm
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$args $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty {*}$args $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if { ![info exists ::env(HANDOFF_MACROS)] || [llength $::env(HANDOFF_MACROS)] == 0 } {
    error "HANDOFF_MACROS names no macro"
  }
  foreach macro $::env(HANDOFF_MACROS) {
    read_liberty {*}$args $nldm/$macro.lib
  }
}

# The mode's variables (NAME=VALUE, such as the clock period) reach the SDC
# both as Tcl and as environment variables.
proc read_mode_sdc { path } {
  foreach pair $::env(HANDOFF_SDC_VARS) {
    lassign [split $pair =] name value
    set ::$name $value
    set ::env($name) $value
  }
  # The layout is routed, so the port budgets count from the tree's mean
  # arrival at the registers.
  set ::clock_tree_built 1
  read_sdc $path
  set_propagated_clock [all_clocks]
}

# A view begins with the make target that writes it, in place of the
# writer's own stamp.
proc stamp_view { path comment } {
  set file [open $path]
  set text [read $file]
  close $file
  if { [string match "*generated-by:*" [lindex [split $text \n] 0]] } {
    set text [string range $text [expr { [string first \n $text] + 1 }] end]
  }
  set file [open $path w]
  puts -nonewline $file "$comment\n$text"
  close $file
}
