source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# WEIGHT MACROS
set ram [[ord::get_db] findMaster fakeram_256x128]
set ram_width [expr { [$ram getWidth] / double($dbu) }]
set ram_height [expr { [$ram getHeight] / double($dbu) }]
set channel_width 14.0
if { [info exists ::env(CHANNEL_WIDTH)] } {
  set channel_width $::env(CHANNEL_WIDTH)
}
set site_width 0.054
set row_height 0.27
# Pair columns and B_k offsets in whole sites. Neighbouring pairs stand back
# to back, at least the M4 spacing apart, because each macro blocks M4 up to
# its edges.
set m4_spacing [expr { [[[ord::get_db_tech] findLayer M4] getSpacing] / double($dbu) }]
set b_offset [expr { ceil(($ram_width + $channel_width) / $site_width) * $site_width }]
set pair_width [expr { ceil(($b_offset + $ram_width + $m4_spacing) / $site_width) * $site_width }]
# The width left over by the plan's strips of 13 and 20 um is shared equally
# between the west and east strips.
set west_strip 19.0
if { [info exists ::env(WEST_STRIP)] } {
  set west_strip $::env(WEST_STRIP)
}
set south_strip 10.0
set north_strip 10.0
set tier_gap [expr { ($core_y1 - $core_y0 - $south_strip - $north_strip - 3 * $ram_height) / 2 }]
if { $tier_gap < 0 } {
  utl::error FLW 910 "core is too short for three tiers of weight macros"
}

# Slice k sits in tier (0 at the top) and column (0 at the west) of this table.
set slice_slots {0 {0 0} 1 {0 1} 2 {0 2} 3 {1 0} 4 {1 2} 5 {2 0} 6 {2 1} 7 {2 2}}

proc snap { value step } {
  return [expr { round($value / $step) * $step }]
}

set macros [weight_macros $block]
dict for {k slot} $slice_slots {
  lassign $slot tier column
  set y [expr { $core_y0 + $south_strip + (2 - $tier) * ($ram_height + $tier_gap) }]
  set x [expr { $core_x0 + $west_strip + $column * $pair_width }]
  set x [expr { $core_x0 + [snap [expr { $x - $core_x0 }] $site_width] }]
  set y [expr { $core_y0 + [snap [expr { $y - $core_y0 }] $row_height] }]
  # A_k is mirrored so that both pin edges face the channel.
  place_macro -macro_name [[dict get $macros [list $k a]] getName] \
    -location [list $x $y] -orientation MY
  place_macro -macro_name [[dict get $macros [list $k b]] getName] \
    -location [list [expr { $x + $b_offset }] $y] -orientation R0
  dict set tier_band $tier [list $y [expr { $y + $ram_height }]]
}

# INSTRUCTION QUEUE MACROS
set queue {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    if { ![string match "*u_inst_queue*" [$inst getName]] } {
      utl::error FLW 904 "queue macro [$inst getName] is not under u_inst_queue"
    }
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
set centre_x0 [expr { $core_x0 + $west_strip + $pair_width }]
set centre_x0 [expr { $core_x0 + [snap [expr { $centre_x0 - $core_x0 }] $site_width] }]
set centre_x1 [expr { $centre_x0 + $b_offset + $ram_width }]
lassign [dict get $tier_band 1] middle_y0 middle_y1
set queue_y [expr { $middle_y1 - $regfile_height }]

# The queue macros' pins stand at a pitch of three M4 tracks between the
# macros' own supply stripes. The router reaches each one by a via up to M5,
# and clears the stripes only where the M5 track lies just outside the macro.
# The mirrored macro is therefore moved so that its edge meets the M5 tracks
# as the other one's does; left on the site grid it took about 400 spacing
# faults at its pins.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set queue_x1 [expr { $centre_x1 - $regfile_width }]
set track_gap [expr { (round($queue_x1 * $dbu) - $m5_origin) % $m5_step }]
set east_edge [expr { round(($centre_x0 + $regfile_width) * $dbu) }]
set track_shift [expr { ($m5_origin - $east_edge - $track_gap) % $m5_step }]
set queue_x0 [expr { $centre_x0 + $track_shift / double($dbu) }]
place_macro -macro_name [lindex $queue 0] -location [list $queue_x0 $queue_y] -orientation MY
place_macro -macro_name [lindex $queue 1] -location [list $queue_x1 $queue_y] -orientation R0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL BLOCKAGES
# Soft blockages keep the global placer's other logic out of the channels. The
# slice's own cells are put there by the placement hooks.
for {set k 0} {$k < 8} {incr k} {
  lassign [slice_channel $macros $k] x0 y0 x1 y1
  create_blockage -soft -region [list [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
    [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
}

# PINS
# A layout that drops into the first stepping's place, such as the low-power
# revision, takes every pin from its routed DEF, and a narrower outline has
# a pin script of its own.
if { [info exists ::env(PINS_TCL)] } {
  source $::env(PINS_TCL)
} elseif { [info exists ::env(BASE_PINS_DEF)] } {
  source [file join [file dirname [info script]] base_pins.tcl]
} else {
  set die [$block getDieArea]
  set die_x0 [expr { [$die xMin] / double($dbu) }]
  set die_y0 [expr { [$die yMin] / double($dbu) }]
  set die_y1 [expr { [$die yMax] / double($dbu) }]
  set clock_y [expr { ($die_y0 + $die_y1) / 2 }]
  place_pin -pin_name clk -layer M4 -location [list $die_x0 $clock_y] -force_to_die_boundary

  set west {}
  set north {}
  set south {}
  set east {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" || $name eq "clk" } {
      continue
    }
    switch -glob -- $name {
      wt_* { lappend west $name }
      inst_* - csr_* - rst_n - scan_* { lappend north $name }
      ub_* { lappend south $name }
      arr_wt_row* { }
      arr_* { lappend east $name }
      default { utl::error FLW 906 "port $name has no edge" }
    }
  }
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $north -region top:*
  set_io_pin_constraint -pin_names $south -region bottom:*

  # Row bits of slice k leave in the band of its tier, the array controls in the middle band.
  dict for {k slot} $slice_slots {
    set tier [lindex $slot 0]
    for {set bit [expr { 128 * $k }]} {$bit < 128 * $k + 128} {incr bit} {
      dict lappend band_pins $tier "arr_wt_row\[$bit\]"
    }
  }
  dict lappend band_pins 1 {*}$east
  # The pin placer may put a pin one track past the end of its region, so each
  # region stops a few tracks short of the band's edges.
  set band_margin 0.2
  dict for {tier pins} $band_pins {
    lassign [dict get $tier_band $tier] y0 y1
    set_io_pin_constraint -pin_names $pins -region right:[expr { $y0 + $band_margin }]-[expr { $y1 - $band_margin }]
  }

  place_pins -hor_layers M4 -ver_layers M5 \
    -exclude left:[expr { $clock_y - 4 }]-[expr { $clock_y + 4 }]
}
