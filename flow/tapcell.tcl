source [file join [file dirname [info script]] slices.tcl]

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CHANNEL TAPS
# A channel row piece that the stock command left without a tap gets one at
# its middle, which is within reach of its whole length.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set macros [weight_macros $block]
set channel_rows 0
for {set k 0} {$k < $::env(WEIGHT_SLICES)} {incr k} {
  lassign [slice_channel $macros $k] x0 y0 x1 y1
  set taps {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$inst getMaster] eq $tap_master && [$box xMin] >= $x0 && [$box xMax] <= $x1 } {
      lappend taps [$box yMin]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1 } {
      continue
    }
    if { [lsearch -exact $taps [$box yMin]] >= 0 } {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set sites [$row getSiteCount]
    set x [expr { [$box xMin] + ($sites / 2) * $site_width }]
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_${k}_$channel_rows"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr channel_rows
  }
}
utl::info FLW 920 "placed $channel_rows channel taps"
