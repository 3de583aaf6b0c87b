# CLUSTER BALANCE
# A gated cluster sits deeper than the ungated registers on the same tap, and
# clusters differ in size. Each cluster root (clock gate, register buffer or
# macro buffer) has a chain of delay buffers in front of it, lengthened or
# shortened until the mean arrivals of its sinks meet those of the other
# clusters at both corners. The caller sets balance_begin and balance_end to
# the commands that open and close a round of edits, the latter with fresh
# parasitics.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx2_ASAP7_75t_L
# The macros are aimed this much ahead of the registers at SS, and by the same
# share of a delay buffer at FF, which eases the 50 ps of hold at their inputs
# at little cost to the skew over all sinks.
set macro_lead 15.0

# OWN TARGETS
# A layout may aim each cluster at targets of its own, in place of the common
# pair that the rounds search for. CLOCK_TARGETS_TCL then names a script that
# defines cluster_targets, which takes a cluster root's input pin and returns
# the cluster's targets at SS and at FF.
if { [info exists ::env(CLOCK_TARGETS_TCL)] && $::env(CLOCK_TARGETS_TCL) ne "" } {
  source $::env(CLOCK_TARGETS_TCL)
}
proc own_targets {} {
  return [expr { [info procs ::cluster_targets] ne "" }]
}

proc cluster_registers { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } else {
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          set pins [concat $pins [cluster_registers [$output getNet]]]
        }
      }
    }
  }
  return $pins
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

# Mean arrival of the pins at SS (late) and at FF (early). The two corners
# are both loaded, so the latest arrival is the slow one and the earliest the
# fast one.
proc mean_arrivals { pins } {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr { $slow + [get_property $pin arrival_max_rise] }]
    set fast [expr { $fast + [get_property $pin arrival_min_rise] }]
  }
  return [list [expr { $slow / [llength $pins] }] [expr { $fast / [llength $pins] }]]
}

# A macro cluster counts as later than it is by the lead, so it ends early.
# A gated macro's cluster starts at its gate, which drives the macro's clock
# buffer.
proc cluster_lead { root lead } {
  foreach iterm [[[output_of [$root getInst]] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] || [string match clk_macro_* [[$iterm getInst] getName]] } {
      return $lead
    }
  }
  return 0.0
}

proc pin_arrivals { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Worst distance of a cluster from the targets at either corner with a chain of
# count buffers
proc cluster_error { cluster count slow_step fast_step slow_target fast_target } {
  lassign $cluster root buffers slow_natural fast_natural
  return [expr { max(abs($slow_natural + $count * $slow_step - $slow_target),
                     abs($fast_natural + $count * $fast_step - $fast_target)) }]
}

# Chain length closest to both targets, and its error
proc best_count { cluster slow_step fast_step slow_target fast_target } {
  lassign $cluster root buffers slow_natural fast_natural
  set slow_count [expr { ($slow_target - $slow_natural) / $slow_step }]
  set fast_count [expr { ($fast_target - $fast_natural) / $fast_step }]
  set best_count 0
  set best_error 1e9
  foreach count [list [expr { int(floor($slow_count)) }] [expr { int(ceil($slow_count)) }] \
                   [expr { int(floor($fast_count)) }] [expr { int(ceil($fast_count)) }]] {
    set count [expr { max(0, $count) }]
    set error [cluster_error $cluster $count $slow_step $fast_step $slow_target $fast_target]
    if { $error < $best_error } {
      set best_error $error
      set best_count $count
    }
  }
  return [list $best_count $best_error]
}

# Each cluster root with the pin where its chain starts on the tap net and the
# chain's buffers, nearest the tap first
proc cluster_chains { block } {
  set chains {}
  foreach tap [$block getInsts] {
    if { ![string match clk_tap_* [$tap getName]] } {
      continue
    }
    foreach head [[[$tap findITerm Y] getNet] getITerms] {
      if { [$head getIoType] ne "INPUT" } {
        continue
      }
      set iterm $head
      set buffers {}
      while { [string match clk_delay* [[$iterm getInst] getName]] } {
        lappend buffers [$iterm getInst]
        set next {}
        foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
          if { [$load getIoType] eq "INPUT" } {
            set next $load
          }
        }
        set iterm $next
      }
      lappend chains [list $iterm $head $buffers]
    }
  }
  return $chains
}

# BALANCE AT BOTH CORNERS
# A delay buffer loses about half its delay from SS to FF, but the wire of the
# bars and spines that it makes up for loses less, so one chain cannot meet the
# latest cluster at both corners. Each round looks for the pair of targets, at
# SS and at FF, that leaves the least worst error of any cluster, preferring
# the earlier target at SS where errors tie.
set slow_step 25.0
set fast_step 12.5
for {set round 0} {$round < 4} {incr round} {
  # Arrivals of each cluster, and what they would be without its chain
  set clusters {}
  set slow_steps {}
  set fast_steps {}
  foreach chain [cluster_chains $block] {
    lassign $chain root head buffers
    set registers [cluster_registers [[output_of [$root getInst]] getNet]]
    if { [llength $registers] == 0 } {
      continue
    }
    lassign [mean_arrivals $registers] slow_mean fast_mean
    lassign [pin_arrivals $root] slow_root fast_root
    lassign [pin_arrivals $head] slow_head fast_head
    set slow_chain [expr { $slow_root - $slow_head }]
    set fast_chain [expr { $fast_root - $fast_head }]
    if { [llength $buffers] } {
      lappend slow_steps [expr { $slow_chain / [llength $buffers] }]
      lappend fast_steps [expr { $fast_chain / [llength $buffers] }]
    }
    set lead [cluster_lead $root $macro_lead]
    lappend clusters [list $root $buffers [expr { $slow_mean - $slow_chain + $lead }] \
      [expr { $fast_mean - $fast_chain + $lead * $fast_step / $slow_step }]]
  }
  if { [llength $slow_steps] } {
    set slow_step [expr { [tcl::mathop::+ {*}$slow_steps] / [llength $slow_steps] }]
    set fast_step [expr { [tcl::mathop::+ {*}$fast_steps] / [llength $fast_steps] }]
  }

  if { [own_targets] } {
    set worst 0.0
    foreach cluster $clusters {
      set error [lindex [best_count $cluster $slow_step $fast_step {*}[cluster_targets [lindex $cluster 0]]] 1]
      set worst [expr { max($worst, $error) }]
    }
  } else {
    # Targets within reach of the latest natural arrivals, in steps of 1 ps.
    # Later rounds look only near the last targets, because the error is flat
    # over a wide range and a far jump would rebuild most chains.
    if { $round == 0 } {
      set latest [lindex [lsort -real -decreasing -index 2 $clusters] 0]
      utl::info FLW 974 [format "latest cluster %s at %.1f ps at SS and %.1f ps at FF without its chain" \
        [[lindex $latest 0] getName] [lindex $latest 2] [lindex $latest 3]]
      set slow_centre [expr { [tcl::mathfunc::max {*}[lmap cluster $clusters { lindex $cluster 2 }]] + 15 }]
      set fast_centre [tcl::mathfunc::max {*}[lmap cluster $clusters { lindex $cluster 3 }]]
      set slow_reach 25
      set fast_reach 20
    } else {
      set slow_centre $target
      set fast_centre $fast_target
      set slow_reach 6
      set fast_reach 4
    }
    set best {1e9 0 0}
    for {set slow_offset -$slow_reach} {$slow_offset <= $slow_reach} {incr slow_offset} {
      set slow_target [expr { $slow_centre + $slow_offset }]
      for {set fast_offset -$fast_reach} {$fast_offset <= $fast_reach} {incr fast_offset} {
        set fast_target [expr { $fast_centre + $fast_offset }]
        set worst 0.0
        foreach cluster $clusters {
          set error [lindex [best_count $cluster $slow_step $fast_step $slow_target $fast_target] 1]
          if { $error > $worst } {
            set worst $error
            if { $worst >= [lindex $best 0] } {
              break
            }
          }
        }
        if { $worst + 0.5 < [lindex $best 0] } {
          set best [list $worst $slow_target $fast_target]
        }
      }
    }
    lassign $best worst target fast_target
  }

  set added 0
  set removed {}
  eval $balance_begin
  foreach cluster $clusters {
    lassign $cluster root buffers
    if { [own_targets] } {
      set wanted [lindex [best_count $cluster $slow_step $fast_step {*}[cluster_targets $root]] 0]
    } else {
      set wanted [lindex [best_count $cluster $slow_step $fast_step $target $fast_target] 0]
    }
    if { $wanted == [llength $buffers] } {
      continue
    }
    if { $wanted < [llength $buffers] } {
      foreach buffer [lrange $buffers $wanted end] {
        lappend removed [$buffer getName]
      }
      continue
    }
    set pin_name [[$root getInst] getName]/[[$root getMTerm] getName]
    lassign [[$root getInst] getLocation] x y
    for {set step [llength $buffers]} {$step < $wanted} {incr step} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin_name] \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name clk_delay -net_name clknet_delay
      incr added
    }
  }
  # remove_buffers with no name would strip every buffer, the tree's too.
  if { [llength $removed] } {
    remove_buffers {*}$removed
  }
  eval $balance_end
  if { [own_targets] } {
    utl::info FLW 975 [format "balance round %d: clusters aimed at their own targets, worst error %.1f ps, %.1f and %.1f ps a delay buffer, %d added, %d removed" \
      $round $worst $slow_step $fast_step $added [llength $removed]]
  } else {
    utl::info FLW 970 [format "balance round %d: clusters aimed at %.1f ps at SS and %.1f ps at FF, worst error %.1f ps, %.1f and %.1f ps a delay buffer, %d added, %d removed" \
      $round $target $fast_target $worst $slow_step $fast_step $added [llength $removed]]
  }
  if { $added == 0 && [llength $removed] == 0 } {
    break
  }
}

# FINE STEP
# A chain can only move its cluster by a whole buffer. The buffer next to the
# root takes the size of the same cell that leaves the cluster nearest both
# targets.
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set resized 0
foreach chain [cluster_chains $block] {
  lassign $chain root head buffers
  set registers [cluster_registers [[output_of [$root getInst]] getNet]]
  if { [llength $buffers] == 0 || [llength $registers] == 0 } {
    continue
  }
  set last [get_cells [[lindex $buffers end] getName]]
  set lead [cluster_lead $root $macro_lead]
  if { [own_targets] } {
    lassign [cluster_targets $root] target fast_target
  }
  set best {1e9 {}}
  foreach cell $sizes {
    replace_cell $last $cell
    lassign [mean_arrivals $registers] slow_mean fast_mean
    set error [expr { max(abs($slow_mean + $lead - $target),
                          abs($fast_mean + $lead * $fast_step / $slow_step - $fast_target)) }]
    if { $error < [lindex $best 0] } {
      set best [list $error $cell]
    }
  }
  replace_cell $last [lindex $best 1]
  if { [lindex $best 1] ne $delay_cell } {
    incr resized
  }
}
utl::info FLW 973 "$resized delay buffers resized to bring clusters nearer the targets"

# A layout's own targets may size more of the tree once the chains are set.
if { [info procs ::after_balance] ne "" } {
  after_balance
}
