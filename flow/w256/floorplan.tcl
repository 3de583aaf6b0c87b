source [file join [file dirname [info script]] .. slices.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set site_width 0.054
set row_height 0.27

proc snap { value step } {
  return [expr { round($value / $step) * $step }]
}

# M5 TRACK GRID
# The wide weight macros and the queue macros have their pins three M4
# tracks apart between their own supply stripes, and the router reaches each
# pin by a via up to M5. Each pin edge therefore stands 20 nm inside an M5
# track on the side that faces the logic, as the first stepping's queue
# macros do, which routed without spacing faults at their pins.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] ::m5_origin m5_count ::m5_step
set ::dbu $dbu

proc on_m5_track { x_um facing } {
  set edge_gap 20
  set x [expr { round($x_um * $::dbu) }]
  set gap [expr { $facing eq "west" ? $edge_gap : $::m5_step - $edge_gap }]
  set shift [expr { ($::m5_origin + $gap - $x) % $::m5_step }]
  return [expr { ($x + $shift) / double($::dbu) }]
}

# WEIGHT MACROS
# Two pair columns in the north and south tiers, at the first stepping's
# north and south tier heights, with the control and the queue macros in the
# middle band. Slices 1 and 2, whose row bits partly leave in the middle
# band, take the east column.
set ram [[ord::get_db] findMaster $::env(WEIGHT_MACRO)]
set ram_width [expr { [$ram getWidth] / double($dbu) }]
set ram_height [expr { [$ram getHeight] / double($dbu) }]
set channel_width 14.0
set m4_spacing [expr { [[$tech findLayer M4] getSpacing] / double($dbu) }]
set b_offset [expr { ceil(($ram_width + $channel_width) / $site_width) * $site_width }]
set pair_width [expr { ceil(($b_offset + $ram_width + $m4_spacing) / $site_width) * $site_width }]
set west_strip 11.0
set tier_strip 10.0
set north_y [expr { $core_y1 - $tier_strip - $ram_height }]
set south_y [expr { $core_y0 + $tier_strip }]
if { $north_y - $south_y < 2 * $ram_height } {
  utl::error FLW 911 "core is too short for the middle band"
}
if { $west_strip + 2 * $pair_width > $core_x1 - $core_x0 - 10.0 } {
  utl::error FLW 912 "core is too narrow for two pair columns and the east strip"
}

set slice_slots {0 {north 0} 1 {north 1} 2 {south 1} 3 {south 0}}
set macros [weight_macros $block]
dict for {k slot} $slice_slots {
  lassign $slot tier column
  set y [expr { $tier eq "north" ? $north_y : $south_y }]
  set y [expr { $core_y0 + [snap [expr { $y - $core_y0 }] $row_height] }]
  set x [expr { $core_x0 + [snap [expr { $west_strip + $column * $pair_width }] $site_width] }]
  set x_b [expr { $x + $b_offset }]
  set x_a $x
  if { $::env(PIN_EDGE_ON_M5) } {
    set x_b [on_m5_track $x_b west]
    set x_a [expr { [on_m5_track [expr { $x_a + $ram_width }] east] - $ram_width }]
  }
  place_macro -macro_name [[dict get $macros [list $k a]] getName] -location [list $x_a $y] -orientation MY
  place_macro -macro_name [[dict get $macros [list $k b]] getName] -location [list $x_b $y] -orientation R0
}

# INSTRUCTION QUEUE MACROS
# At the top of the middle band, either side of the centre line, with their
# pins facing each other across the queue's logic.
set queue {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    lappend queue [$inst getName]
  }
}
if { [llength $queue] != 2 } {
  utl::error FLW 905 "found [llength $queue] queue macros, expected 2"
}
set queue [lsort -dictionary $queue]
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_width [expr { [$regfile getWidth] / double($dbu) }]
set regfile_height [expr { [$regfile getHeight] / double($dbu) }]
set centre_x [expr { $core_x0 + $west_strip + $pair_width }]
set queue_gap 20.0
set queue_y [expr { $north_y - 2.0 - $regfile_height }]
set queue_y [expr { $core_y0 + [snap [expr { $queue_y - $core_y0 }] $row_height] }]
set queue_x0 [expr { [on_m5_track [expr { $centre_x - $queue_gap }] east] - $regfile_width }]
set queue_x1 [on_m5_track [expr { $centre_x + $queue_gap }] west]
place_macro -macro_name [lindex $queue 0] -location [list $queue_x0 $queue_y] -orientation MY
place_macro -macro_name [lindex $queue 1] -location [list $queue_x1 $queue_y] -orientation R0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL BLOCKAGES
for {set k 0} {$k < $::env(WEIGHT_SLICES)} {incr k} {
  lassign [slice_channel $macros $k] x0 y0 x1 y1
  create_blockage -soft -region [list [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
    [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
}

# PINS
source [file join [file dirname [info script]] .. base_pins.tcl]
