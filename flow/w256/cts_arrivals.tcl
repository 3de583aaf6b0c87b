# CLUSTER TARGETS BY PORT EDGE
# Sourced by the cluster balance. Every register wants the target of its
# class, and a cluster, which moves as a whole, is aimed at the mean of what
# its registers want. A port register of clk takes its edge's target, any
# other register or macro clock pin that of its clock.
set arrival_targets [dict create]
foreach {class slow fast} $::env(CLOCK_ARRIVAL_TARGETS) {
  dict set arrival_targets $class [list $slow $fast]
}
foreach class {west north south east clk csr_clk} {
  if { ![dict exists $arrival_targets $class] } {
    utl::error FLW 976 "CLOCK_ARRIVAL_TARGETS gives no target for $class"
  }
}
set ::arrival_targets $arrival_targets

# PORT REGISTERS
# Registers that an input reaches or that drive an output through logic
# alone, by the edge of the port's prefix. Scan and reset ports reach every
# chain or only the synchronizers, and are left out.
set ::port_edges [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if { [regexp {^(scan_|rst_n$|csr_aresetn$)} $name] } {
    continue
  }
  set edge ""
  foreach {pattern side} {csr_clk_phase north wt_* west inst_* north csr_* north ub_* south arr_* east} {
    if { [string match $pattern $name] } {
      set edge $side
      break
    }
  }
  if { $edge eq "" } {
    utl::error FLW 977 "port $name is on no edge"
  }
  if { [get_property $port direction] eq "input" } {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      if { ![dict exists $::port_edges [get_full_name $pin]] } {
        dict set ::port_edges [get_full_name $pin] $edge
      }
    }
  }
}
utl::info FLW 978 "[dict size $::port_edges] port registers aimed by edge"

proc register_class { pin } {
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if { [lsearch -exact $clocks csr_clk] >= 0 } {
    return csr_clk
  }
  if { [dict exists $::port_edges [get_full_name $pin]] } {
    return [dict get $::port_edges [get_full_name $pin]]
  }
  return clk
}

# Targets of a cluster at SS and FF, kept for the session since a chain edit
# never changes the registers behind a root
set ::cluster_target_cache [dict create]
proc cluster_targets { root } {
  set name [[$root getInst] getName]
  if { [dict exists $::cluster_target_cache $name] } {
    return [dict get $::cluster_target_cache $name]
  }
  set pins [cluster_registers [[output_of [$root getInst]] getNet]]
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [dict get $::arrival_targets [register_class $pin]] pin_slow pin_fast
    set slow [expr { $slow + $pin_slow }]
    set fast [expr { $fast + $pin_fast }]
  }
  set targets [list [expr { $slow / [llength $pins] }] [expr { $fast / [llength $pins] }]]
  dict set ::cluster_target_cache $name $targets
  return $targets
}
