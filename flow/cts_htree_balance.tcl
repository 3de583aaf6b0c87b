# CLUSTER BALANCE
# A gated cluster sits deeper than the ungated registers on the same tap, and
# clusters differ in size. Each cluster root (clock gate, register buffer or
# macro buffer) has a chain of delay buffers in front of it, lengthened or
# shortened until the mean arrival of its sinks meets that of the latest
# cluster without a chain. The caller sets balance_begin and balance_end to
# the commands that open and close a round of edits, the latter with fresh
# parasitics.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx2_ASAP7_75t_L
set tolerance 4.0
# The macros are aimed this much ahead of the registers, which eases the 50 ps
# of hold at their inputs at little cost to the skew over all sinks.
set macro_lead 15.0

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

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# A macro cluster counts as later than it is by the lead, so it ends early.
proc cluster_lead { root lead } {
  foreach iterm [[[output_of [$root getInst]] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return $lead
    }
  }
  return 0.0
}

proc pin_arrival { iterm } {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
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

set delay_step 20.0
for {set round 0} {$round < 4} {incr round} {
  # Arrival of each cluster, and what it would be without its chain
  set clusters {}
  set steps {}
  foreach chain [cluster_chains $block] {
    lassign $chain root head buffers
    set registers [cluster_registers [[output_of [$root getInst]] getNet]]
    if { [llength $registers] == 0 } {
      continue
    }
    set arrival [mean_arrival $registers]
    set chain_delay [expr { [pin_arrival $root] - [pin_arrival $head] }]
    if { [llength $buffers] } {
      lappend steps [expr { $chain_delay / [llength $buffers] }]
    }
    set lead [cluster_lead $root $macro_lead]
    lappend clusters [list $root $buffers [expr { $arrival + $lead }] [expr { $arrival - $chain_delay + $lead }]]
  }
  if { [llength $steps] } {
    set delay_step [expr { [tcl::mathop::+ {*}$steps] / [llength $steps] }]
  }
  set target [tcl::mathfunc::max {*}[lmap cluster $clusters { lindex $cluster 3 }]]

  set added 0
  set removed {}
  eval $balance_begin
  foreach cluster $clusters {
    lassign $cluster root buffers arrival natural
    set wanted [expr { max(0, int(round(($target - $natural) / $delay_step))) }]
    if { abs($target - $arrival) <= $tolerance || $wanted == [llength $buffers] } {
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
  utl::info FLW 970 [format "balance round %d: clusters aimed at %.1f ps, %.1f ps a delay buffer, %d added, %d removed" \
    $round $target $delay_step $added [llength $removed]]
  if { $added == 0 && [llength $removed] == 0 } {
    break
  }
}

# FINE STEP
# A chain can only move its cluster by a whole buffer. Where that leaves the
# cluster late, the buffer next to the root is swapped for stronger sizes of
# the same cell until the cluster is no longer late.
set faster_cells {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set resized 0
foreach chain [cluster_chains $block] {
  lassign $chain root head buffers
  set registers [cluster_registers [[output_of [$root getInst]] getNet]]
  if { [llength $buffers] == 0 || [llength $registers] == 0 } {
    continue
  }
  set last [[lindex $buffers end] getName]
  foreach cell $faster_cells {
    if { [mean_arrival $registers] + [cluster_lead $root $macro_lead] <= $target + $tolerance } {
      break
    }
    replace_cell [get_cells $last] $cell
    incr resized
  }
}
utl::info FLW 973 "$resized delay buffers resized to bring late clusters to the target"
