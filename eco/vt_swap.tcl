set out $::env(ECO_OUT)
set corner SS
set margin $::env(ECO_SETUP_MARGIN)
set limit $::env(ECO_SWAP_LIMIT)

# THE SLOW CORNER
# Setup misses at SS alone. Hold is judged afterwards in every corner, each
# in a session of its own.
set eco_corners [list $corner]
set eco_db $::env(ECO_START)
set eco_spef $::env(ECO_SPEF)
set eco_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] read_design.tcl]

proc report_slack { label } {
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  puts [format "ECO %s setup worst %.1f ps, TNS %.1f ps" $label [expr {1e12 * $worst}] [expr {1e12 * $total}]]
  return [expr {1e12 * $worst}]
}
set start_worst [report_slack "start"]

# CANDIDATES
# The kit draws each cell alike in its three Vt flavours but for the implant
# layer, so a swap to SLVT keeps the place, the pins and the wires. Registers,
# clock gates and the clock tree's cells keep their cells.
set block [ord::get_db_block]
set clock_drivers [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      dict set clock_drivers [[$pin getInst] getName] 1
    }
  }
}
proc fast_twin { inst_name } {
  global clock_drivers
  if { [dict exists $clock_drivers $inst_name] } {
    return {}
  }
  set cell [get_property [get_cells $inst_name] ref_name]
  if { ![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base flavour] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base] } {
    return {}
  }
  return [list ${base}_ASAP7_75t_SL $flavour]
}

# GREEDY SWAPS
# Each pass takes the worst path to every endpoint that misses, credits each
# candidate cell on it with the share of its delay that SLVT saves, up to
# what the path lacks, and swaps the best-credited cells. The timer then
# updates, and the next pass sees the paths that came up behind.
set saving [dict create R 0.35 L 0.18]
set swapped {}
set passes 0
while { 1 } {
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 1e-3}] -unique_paths_to_endpoint]
  if { ![llength $ends] } {
    break
  }
  set credit [dict create]
  foreach path_end $ends {
    set lacking [expr {$margin - [get_property $path_end slack]}]
    set previous {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous ne {} && ![$pin is_top_level_port] && [get_property $pin direction] eq "output" } {
        set name [get_full_name [$pin instance]]
        set twin [fast_twin $name]
        if { [llength $twin] } {
          set gain [expr {min($lacking, ($arrival - $previous) * [dict get $saving [lindex $twin 1]])}]
          if { [dict exists $credit $name] } {
            set gain [expr {$gain + [dict get $credit $name]}]
          }
          dict set credit $name $gain
        }
      }
      set previous $arrival
    }
  }
  if { ![dict size $credit] } {
    puts "ECO no cell left to swap on [llength $ends] missing paths"
    break
  }
  set batch [expr {max(1, min(16, [llength $ends] / 8))}]
  set ranked [lsort -real -decreasing -stride 2 -index 1 $credit]
  foreach {name score} [lrange $ranked 0 [expr {2 * $batch - 1}]] {
    if { [llength $swapped] >= $limit } {
      break
    }
    set twin [lindex [fast_twin $name] 0]
    set from [get_property [get_cells $name] ref_name]
    replace_cell $name $twin
    lappend swapped [list swapped $name $from $twin]
  }
  incr passes
  if { [llength $swapped] >= $limit } {
    puts "ECO swap limit of $limit reached"
    break
  }
}
puts "ECO passes $passes, cells swapped [llength $swapped]"
set end_worst [report_slack "swapped"]
if { $end_worst < $start_worst } {
  puts [format "ECO round does not converge: setup worst %.1f ps, %.1f ps at the start" $end_worst $start_worst]
  exit 1
}

# RESULTS
# Nothing moved and no wire changed, so the fill stays and the router is not
# called.
write_db $out/eco.odb
write_def $out/eco.def
write_sdc $out/eco.sdc
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mxu_seq.v
set list [open $out/touched.tsv w]
puts $list "kind\tinstance\tfrom\tto"
foreach row [lsort -index 1 $swapped] {
  puts $list [join $row \t]
}
close $list
puts "ECO touched [llength $swapped] instances"
