set out $::env(ECO_OUT)
set mode $::env(ECO_MODE)

# CORNERS
# Setup and hold are repaired at every corner, as sign-off times them.
set eco_corners {SS TT FF}
set eco_db $::env(ECO_START)
set eco_spef $::env(ECO_SPEF)
set eco_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] read_design.tcl]

# REPAIR'S WIRE MODELS AND CELLS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# FROZEN CLOCK TREE
# The tree's cells, places and sinks are frozen, so every clock net and its
# driver is kept out of the repair.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set_dont_touch [$net getName]
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set_dont_touch [[$pin getInst] getName]
    }
  }
}

proc report_slack { label } {
  set worst {}
  foreach side {max min} check {setup hold} {
    lappend worst [expr {1e12 * [sta::worst_slack_cmd $side]}]
    set total [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
    puts [format "ECO %s %s worst %.1f ps, TNS %.1f ps" $label $check [lindex $worst end] $total]
  }
  return $worst
}
set start_slack [report_slack "start"]

# START STATE
# Every instance's cell and place, to tell what the round changed. Fill and
# decap are taken out and put back after routing, so they are left out.
set start_state [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# REPAIR
# Setup by cell size, Vt and buffers only: no pin swap, cloning or rebuilt
# logic, and no cell moves. Hold follows, on the ends that miss alone.
source $::env(ECO_FLOW_DIR)/fastroute.tcl
global_route -start_incremental
if { $mode eq "func" } {
  repair_timing -setup -sequence "size,vt_swap,buffer" -skip_pin_swap -skip_gate_cloning -skip_remap \
    -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_last_gasp -verbose
set repaired_slack [report_slack "repaired"]

# A round that leaves a missing check worse than it found it does not
# converge, and stops here with nothing written.
foreach start $start_slack repaired $repaired_slack check {setup hold} {
  if { $repaired < 0 && $repaired < $start } {
    puts [format "ECO round does not converge: %s worst %.1f ps, %.1f ps at the start" $check $repaired $start]
    exit 1
  }
}

# CHANGED CELLS
# A cell whose master changed within its footprint family is resized or
# swapped to another Vt; a new instance is added.
proc family { master } {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  if { ![dict exists $start_state $name] } {
    lappend changed $inst
    lappend touched [list added $name - $master]
    continue
  }
  set old [lindex [dict get $start_state $name] 0]
  if { $old ne $master } {
    lappend changed $inst
    set kind [expr {[family $old] eq [family $master] ? "swapped" : "resized"}]
    lappend touched [list $kind $name $old $master]
  }
}
dict for {name state} $start_state {
  if { [$block findInst $name] eq "NULL" } {
    lappend touched [list removed $name [lindex $state 0] -]
  }
}

# PLACEMENT
# Hold repair pushes neighbours aside to seat its buffers. Those that kept
# their cell go back to their start places, and every unchanged cell is
# locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [lsearch -exact $changed $inst] >= 0 || ![dict exists $start_state $name] } {
    continue
  }
  lassign [dict get $start_state $name] master x y orient
  if { [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient] } {
    $inst setOrient $orient
    $inst setLocation $x $y
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isFiller] || ![dict exists $start_state $name] } {
    continue
  }
  lassign [dict get $start_state $name] master x y orient
  if { [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient] } {
    if { [lsearch -exact $changed $inst] < 0 } {
      lappend changed $inst
      lappend touched [list moved $name $master $master]
    }
  }
}

# ROUTING
# Every signal net on a changed or moved cell loses its wires and is routed
# again; the others keep theirs.
set rerouted [dict create]
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO changed cells [llength $changed], nets routed again [dict size $rerouted]"

# The router can stop on a pin that has no access point (DRT-1231), on nets
# that the round did not touch. Their wires are then taken off too, and the
# route runs once more.
if { [llength $changed] } {
  if { [catch { detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1 } message] } {
    puts "ECO detailed route stopped: $message"
    if { ![string match "*DRT-1231*" $message] } {
      exit 1
    }
    foreach word [regexp -all -inline {[^\s,;:'"]+} $message] {
      set net [$block findNet $word]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted $word $net
      }
    }
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas
}

# FILL
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# RESULTS
# The database and DEF are written before any extraction, which drops the
# router's patches.
write_db $out/eco.odb
write_def $out/eco.def
write_sdc $out/eco.sdc
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mxu_seq.v
set list [open $out/touched.tsv w]
puts $list "kind\tinstance\tfrom\tto"
foreach row [lsort -index 1 $touched] {
  puts $list [join $row \t]
}
close $list
puts "ECO touched [llength $touched] instances"
