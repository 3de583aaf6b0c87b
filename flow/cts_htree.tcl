set here [file dirname [info script]]
source [file join $here slices.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CHANNEL BLOCKAGES
# Once a single cell stands off its site, detailed placement legalizes the
# whole block again and moves every unfixed cell out of the soft channel
# blockages, about 70% of the slice write and row registers to the channels'
# mouths. DROP_CHANNEL_BLOCKAGES = 1 removes them here, since their work
# ended with global placement.
if { [info exists ::env(DROP_CHANNEL_BLOCKAGES)] && $::env(DROP_CHANNEL_BLOCKAGES) } {
  set dropped 0
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      odb::dbBlockage_destroy $blockage
      incr dropped
    }
  }
  utl::info FLW 959 "removed $dropped soft blockages"
}

# SLOTS, TIERS AND STRIPS
# Slice columns and tiers are read off the weight macros. Column c spans the
# pair from A_k's west edge to B_k's east edge, and its tap stands in the
# channel between them. With two tiers of macros, as in the wide-macro
# derivative, the band between them is the middle tier. A middle-tier slot
# without a slice takes a tap in each quarter.
set macros [weight_macros $block]
set columns {}
set tiers {}
set slice_slots {}
for {set k 0} {$k < $::env(WEIGHT_SLICES)} {incr k} {
  set box_a [[dict get $macros [list $k a]] getBBox]
  set box_b [[dict get $macros [list $k b]] getBBox]
  lappend columns [list [$box_a xMin] [$box_b xMax] [expr { ([$box_a xMax] + [$box_b xMin]) / 2 }]]
  lappend tiers [list [$box_a yMin] [$box_a yMax]]
  lappend slice_slots [list [$box_a xMin] [$box_a yMin]]
}
set columns [lsort -integer -index 0 -unique $columns]
set tiers [lsort -integer -index 0 -decreasing -unique $tiers]
if { [llength $tiers] == 2 } {
  set tiers [list [lindex $tiers 0] [list [lindex $tiers 1 1] [lindex $tiers 0 0]] [lindex $tiers 1]]
}
if { [llength $columns] < 2 || [llength $columns] > 3 || [llength $tiers] != 3 } {
  utl::error FLW 960 "found [llength $columns] slice columns and [llength $tiers] tiers, expected 2 or 3 columns and 3 tiers"
}
set quartered {}
for {set column 0} {$column < [llength $columns]} {incr column} {
  if { [lsearch -exact $slice_slots [list [lindex $columns $column 0] [lindex $tiers 1 0]]] < 0 } {
    lappend quartered $column
  }
}

proc tier_centre { tier } {
  lassign [lindex $::htree_tiers $tier] y0 y1
  return [expr { ($y0 + $y1) / 2 }]
}
proc channel_x { column } {
  return [lindex $::htree_columns $column 2]
}
set ::htree_tiers $tiers
set ::htree_columns $columns

# Tap points: one per slot, one per tier band in the west and east strips,
# and one per slice column in the north and south strips.
set column_count [llength $columns]
lassign [lindex $columns 0] west_x0
lassign [lindex $columns end] east_x0 east_x1
lassign [lindex $tiers 0] north_y0 north_y1
lassign [lindex $tiers 2] south_y0
set taps [dict create]
for {set tier 0} {$tier < 3} {incr tier} {
  set y [tier_centre $tier]
  for {set column 0} {$column < $column_count} {incr column} {
    dict set taps slot_${tier}_$column [list [channel_x $column] $y $tier]
  }
  dict set taps west_$tier [list [expr { ([$core xMin] + $west_x0) / 2 }] $y $tier]
  dict set taps east_$tier [list [expr { ($east_x1 + [$core xMax]) / 2 }] $y $tier]
}
# The first stepping's centre slot holds about an eighth of the registers.
# One tap there drove a net across the whole slot, whose far ends came late at
# FF against the chains that balanced them, so a slot without a slice gets a
# tap in each quarter instead.
lassign [lindex $tiers 1] centre_y0 centre_y1
foreach column $quartered {
  lassign [lindex $columns $column] slot_x0 slot_x1
  dict unset taps slot_1_$column
  foreach {quarter x_share y_share} {sw 0.25 0.25 se 0.75 0.25 nw 0.25 0.75 ne 0.75 0.75} {
    dict set taps slot_1_${column}_$quarter [list [expr { round($slot_x0 + $x_share * ($slot_x1 - $slot_x0)) }] \
      [expr { round($centre_y0 + $y_share * ($centre_y1 - $centre_y0)) }] 1]
  }
}
for {set column 0} {$column < $column_count} {incr column} {
  dict set taps north_$column [list [channel_x $column] [expr { ($north_y1 + [$core yMax]) / 2 }] 0]
  dict set taps south_$column [list [channel_x $column] [expr { ([$core yMin] + $south_y0) / 2 }] 2]
}

# Region of a sink: strips first, then the slot by tier and column. The
# boundaries between tiers and between columns lie halfway across the gaps.
proc sink_tap { x y } {
  set column 0
  for {set next 1} {$next < [llength $::htree_columns]} {incr next} {
    if { $x >= ([lindex $::htree_columns [expr { $next - 1 }] 1] + [lindex $::htree_columns $next 0]) / 2 } {
      set column $next
    }
  }
  lassign [lindex $::htree_columns 0] c0_x0
  lassign [lindex $::htree_columns end] cn_x0 cn_x1
  lassign [lindex $::htree_tiers 0] t0_y0 t0_y1
  lassign [lindex $::htree_tiers 1] t1_y0 t1_y1
  lassign [lindex $::htree_tiers 2] t2_y0 t2_y1
  if { $y >= $t0_y1 } {
    return north_$column
  }
  if { $y < $t2_y0 } {
    return south_$column
  }
  set tier [expr { $y >= ($t0_y0 + $t1_y1) / 2 ? 0 : ($y >= ($t1_y0 + $t2_y1) / 2 ? 1 : 2) }]
  if { $x < $c0_x0 } {
    return west_$tier
  }
  if { $x >= $cn_x1 } {
    return east_$tier
  }
  return slot_${tier}_$column
}

# H-TREE BUFFERS
# Every tap is four buffers from the pin: the trunk driver at the pin, one
# spine driver per tier at the centre, a driver for each half of the tier's bar
# where the spine meets it, and the tap. Buffer clk_NAME drives net clknet_NAME.
proc add_buffer { master_name name x y input_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 961 "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x - [$master getWidth] / 2) }] [expr { round($y - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block [regsub {^clk_} $name clknet_]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if { [$iterm getIoType] eq "INPUT" } {
    lappend sinks $iterm
  }
}
set pin_box [$clock_port getBBox]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
# The spine stands on the middle column's channel, or between the two
# columns. A tree buffer whose point falls on a macro moves off it, to the
# macro's edge that faces the middle of the block.
if { $column_count % 2 } {
  set centre_x [channel_x [expr { $column_count / 2 }]]
} else {
  set centre_x [expr { ([lindex $columns [expr { $column_count / 2 - 1 }] 1] + [lindex $columns [expr { $column_count / 2 }] 0]) / 2 }]
}
set centre_y [tier_centre 1]
set ::htree_centre_y $centre_y
proc clear_y { x y } {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] && $x >= [$box xMin] - $row_height && $x <= [$box xMax] + $row_height \
         && $y >= [$box yMin] && $y <= [$box yMax] } {
      return [expr { $y > $::htree_centre_y ? [$box yMin] - 4 * $row_height : [$box yMax] + 4 * $row_height }]
    }
  }
  return $y
}

set trunk [add_buffer BUFx24_ASAP7_75t_L clk_trunk [expr { [$core xMin] + 2 * $dbu }] $pin_y $port_net]
set spine_nets {}
set bar_nets {}
for {set tier 0} {$tier < 3} {incr tier} {
  set spine [add_buffer BUFx24_ASAP7_75t_L clk_spine_$tier $centre_x $centre_y $trunk]
  lappend spine_nets $spine
  foreach side {west east} {
    set bar($tier,$side) [add_buffer BUFx24_ASAP7_75t_L clk_bar_${tier}_$side $centre_x [clear_y $centre_x [tier_centre $tier]] $spine]
    lappend bar_nets $bar($tier,$side)
  }
}
set tap_nets [dict create]
dict for {tap point} $taps {
  lassign $point x y tier
  set side [expr { $x <= $centre_x ? "west" : "east" }]
  dict set tap_nets $tap [add_buffer BUFx16f_ASAP7_75t_L clk_tap_$tap $x [clear_y $x $y] $bar($tier,$side)]
}

# H-TREE PLACES
# The trunk, spine, bar and tap buffers stay where the tree puts them, so that
# the north and south tiers are mirror images and their wires are alike at
# every corner. Left to the legalizer, the north tier's bar drivers and taps
# moved up to 35 um away from their points. Each buffer takes the row and site
# at its point, or the next row out while it would come within two sites of
# another tree buffer, and is then fixed, so that the other cells give way.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend rows [list $row_y $row_x [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 -unique $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pad [expr { 2 * [lindex $rows 0 2] }]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if { ![regexp {^clk_(trunk|spine_|bar_|tap_)} [$inst getName]] } {
    continue
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set row_index 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    if { [lindex $rows $index 0] <= $y } {
      set row_index $index
    }
  }
  for {set try 0} {$try < 20} {incr try} {
    set shift [expr { ($try + 1) / 2 * ($try % 2 ? 1 : -1) }]
    lassign [lindex $rows [expr { min(max($row_index + $shift, 0), [llength $rows] - 1) }]] row_y row_x site_width orient
    set site_x [expr { $row_x + round(double($x - $row_x) / $site_width) * $site_width }]
    set overlaps 0
    foreach box $fixed_boxes {
      lassign $box x0 y0 x1 y1
      if { $site_x < $x1 + $pad && $site_x + [$master getWidth] + $pad > $x0 && $row_y < $y1 && $row_y + $row_height > $y0 } {
        set overlaps 1
      }
    }
    if { !$overlaps } {
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus FIRM
  lappend fixed_boxes [list $site_x $row_y [expr { $site_x + [$master getWidth] }] [expr { $row_y + $row_height }]]
}
detailed_placement

# Double width and spacing on M6 and M7 for the trunk, spine and bar nets.
create_ndr -name clock_htree -width {M6:M7 *2} -spacing {M6:M7 *2}
set htree_nets [lmap net [concat [list $trunk] $spine_nets $bar_nets] { $net getName }]
foreach net $htree_nets {
  assign_ndr -ndr clock_htree -net $net
}

# The router keeps these nets on M6 and M7 only through a command of its own,
# which the make include names.
if { [info exists ::env(NET_LAYERS_TCL)] } {
  source $::env(NET_LAYERS_TCL)
  route_nets_on_layers $htree_nets M6-M7
} else {
  utl::warn FLW 964 "no NET_LAYERS_TCL: the H-tree nets may route below M6"
}

# CLOCK GATES
# A clock gate whose registers lie in the regions of several taps is split
# into one copy per region, so that no gated cluster leaves its region. The
# gate that makes csr_clk stays whole, because the clock is declared on its
# output pin. Each gate then moves to the middle of its registers and hangs on
# the tap of that place.
proc pin_tap { iterm } {
  set box [$iterm getBBox]
  return [sink_tap [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Tap that drives a cluster root at a pin: the region's, or in a quartered
# slot the quarter's
set ::htree_quartered $quartered
proc leaf_tap { iterm } {
  set tap [pin_tap $iterm]
  if { ![regexp {^slot_1_(\d+)$} $tap -> column] || [lsearch -exact $::htree_quartered $column] < 0 } {
    return $tap
  }
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  return ${tap}_[expr { $y < [tier_centre 1] ? "s" : "n" }][expr { $x < [channel_x $column] ? "w" : "e" }]
}

proc gate_output { gate } {
  foreach iterm [$gate getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc register_centre { net } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

set gates {}
set registers {}
set macro_pins [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    dict lappend macro_pins [$inst getName] $iterm
  } elseif { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    lappend registers $iterm
  } else {
    lappend gates $inst
  }
}

# A gate that drives only macro clock pins, as in the low-power revision,
# is the macro's own gate. It is neither split nor moved to the middle of its
# sinks, and its net gets no tree: it drives the macro's clock buffer below.
set macro_gates {}
set register_gates {}
foreach gate $gates {
  set output [gate_output $gate]
  set loads 0
  set macro_loads 0
  if { $output ne "NULL" && [$output getNet] ne "NULL" } {
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        incr loads
        incr macro_loads [[[$iterm getInst] getMaster] isBlock]
      }
    }
  }
  if { $loads > 0 && $macro_loads == $loads } {
    lappend macro_gates $gate
  } else {
    lappend register_gates $gate
  }
}
set gates $register_gates

set copies 0
foreach gate $gates {
  set output [gate_output $gate]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    utl::error FLW 965 "clock gate [$gate getName] drives nothing"
  }
  if { [lsearch -exact $clock_sources [$gate getName]/[[$output getMTerm] getName]] >= 0 } {
    continue
  }
  set groups [dict create]
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      dict lappend groups [pin_tap $iterm] $iterm
    }
  }
  set largest [lindex [lsort -integer -index 1 -decreasing [lmap {tap iterms} $groups { list $tap [llength $iterms] }]] 0 0]
  dict for {tap iterms} $groups {
    if { $tap eq $largest } {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$tap"]
    foreach iterm [$gate getITerms] {
      if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[[$output getNet] getName]_$tap"]
    $net setSigType CLOCK
    [gate_output $copy] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setPlacementStatus PLACED
    lappend gates $copy
    incr copies
  }
}
utl::info FLW 967 "clock gates split into $copies more copies"

# A gate with more than 24 registers behind it takes the stronger size of the
# same cell, which drives its cluster's root buffer with a sharper edge. A
# layout may set another count (STRONG_GATE_REGISTERS).
set strong_gate [$db findMaster ICGx4_ASAP7_75t_L]
set strong_gate_registers 24
if { [info exists ::env(STRONG_GATE_REGISTERS)] } {
  set strong_gate_registers $::env(STRONG_GATE_REGISTERS)
}
set gate_clocks {}
foreach gate $gates {
  set gated_net [[gate_output $gate] getNet]
  set register_count [expr { [llength [$gated_net getITerms]] - 1 }]
  if { $register_count > $strong_gate_registers && [[$gate getMaster] getName] eq "ICGx1_ASAP7_75t_L" } {
    $gate swapMaster $strong_gate
  }
  set centre [register_centre $gated_net]
  if { $centre ne {} } {
    $gate setLocation {*}$centre
    $gate setPlacementStatus PLACED
  }
  lappend gate_clocks [$gate findITerm CLK]
}
detailed_placement

# SINKS TO TAPS
# Clock gates hang on the tap itself. Registers that take clk ungated hang on
# buffers of their own behind the tap, so that their clusters can be delayed to
# meet the gated ones. A region with more of them than a large gated cluster
# holds is cut into horizontal bands of at most cluster_limit, because a deeper
# tree drifts from the others between the slow and the fast corner.
set counts [dict create]
foreach iterm $gate_clocks {
  set tap [leaf_tap $iterm]
  $iterm disconnect
  $iterm connect [dict get $tap_nets $tap]
  dict lappend counts $tap gate
}
set by_tap [dict create]
foreach iterm $registers {
  dict lappend by_tap [leaf_tap $iterm] $iterm
}
set cluster_limit 140
set leaf_nets {}
dict for {tap iterms} $by_tap {
  set bands [expr { ([llength $iterms] + $cluster_limit - 1) / $cluster_limit }]
  set size [expr { ([llength $iterms] + $bands - 1) / $bands }]
  set iterms [lsort -command {apply {{a b} {
    expr { [lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1] }
  }}} $iterms]
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $iterms [expr { $band * $size }] [expr { ($band + 1) * $size - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $members]
    set name [expr { $bands > 1 ? "clk_registers_${tap}_$band" : "clk_registers_$tap" }]
    set net [add_buffer BUFx12f_ASAP7_75t_L $name [expr { $sum_x / $count }] [expr { $sum_y / $count }] \
      [dict get $tap_nets $tap]]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaf_nets [$net getName]
  }
  dict lappend counts $tap {*}[lrepeat [llength $iterms] register]
}
detailed_placement

# MACRO CLOCK PINS
# Each macro gets a buffer of its own beside its clock pins, on the tap of its
# region, and its clock is balanced with the register clusters.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set macro_done [dict create]
set gated_macros [dict create]
dict for {name iterms} $macro_pins {
  set macro [$block findInst $name]
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set macro_box [$macro getBBox]
  if { $pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set x [expr { [$macro_box xMax] + $dbu + [$buffer_master getWidth] / 2 }]
  } else {
    set x [expr { [$macro_box xMin] - $dbu - [$buffer_master getWidth] / 2 }]
  }
  set tap [leaf_tap [lindex $iterms 0]]
  set net [add_buffer BUFx12f_ASAP7_75t_L clk_macro_[dict size $macro_done] $x $pin_y [dict get $tap_nets $tap]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  dict set macro_done $name $tap
  dict lappend counts $tap macro
}
# A gated macro clock pin gets its buffer in the same place, driven by the
# pin's gate, which stands beside the buffer on the side away from the macro
# and hangs on the tap. The gate's delay takes the place of delay buffers in
# front of it, so the pin keeps its lead over the registers.
set gate_index 0
foreach gate $macro_gates {
  set output [gate_output $gate]
  set gated_net [$output getNet]
  set iterms {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend iterms $iterm
    }
  }
  set name [[[lindex $iterms 0] getInst] getName]
  set macro [$block findInst $name]
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set macro_box [$macro getBBox]
  set gate_width [[$gate getMaster] getWidth]
  if { $pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set x [expr { [$macro_box xMax] + $dbu + [$buffer_master getWidth] / 2 }]
    set gate_x [expr { [$macro_box xMax] + $dbu + [$buffer_master getWidth] }]
  } else {
    set x [expr { [$macro_box xMin] - $dbu - [$buffer_master getWidth] / 2 }]
    set gate_x [expr { [$macro_box xMin] - $dbu - [$buffer_master getWidth] - $gate_width }]
  }
  set tap [leaf_tap [lindex $iterms 0]]
  set net [add_buffer BUFx12f_ASAP7_75t_L clk_macro_[expr { [dict size $macro_done] + $gate_index }] $x $pin_y $gated_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $gate setLocation $gate_x [expr { $pin_y - [[$gate getMaster] getHeight] / 2 }]
  $gate setPlacementStatus PLACED
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [dict get $tap_nets $tap]
  dict set gated_macros $name $tap
  dict lappend counts $tap macro
  incr gate_index
}
if { [llength $macro_gates] } {
  utl::info FLW 969 "[llength $macro_gates] macro clock pins behind gates of their own on [dict size $gated_macros] macros"
  set macro_done [dict merge $macro_done $gated_macros]
}
if { [dict size $macro_done] != 2 * $::env(WEIGHT_SLICES) + 2 } {
  utl::error FLW 968 "found [dict size $macro_done] macros on clk, expected [expr { 2 * $::env(WEIGHT_SLICES) + 2 }]"
}
dict for {tap net} $tap_nets {
  if { ![dict exists $counts $tap] } {
    set buffer [$block findInst clk_tap_$tap]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    utl::info FLW 966 "tap $tap has no sinks and is left out"
  }
}
dict for {tap kinds} $counts {
  utl::info FLW 962 [format "tap %s: %d clock gates, %d registers, %d macros" $tap \
    [llength [lsearch -all -exact $kinds gate]] [llength [lsearch -all -exact $kinds register]] \
    [llength [lsearch -all -exact $kinds macro]]]
}
detailed_placement

# LEAF TREES
# The tree builder works below the register buffers and below every clock
# gate, and leaves the taps as they are. A gated net that is left off the list
# gets no tree.
foreach gate $gates {
  lappend leaf_nets [[[gate_output $gate] getNet] getName]
}
utl::info FLW 963 "tree builder runs on [llength $leaf_nets] nets"

# Clusters of up to 80 um keep the scattered ungated registers of a slot to
# two levels below their buffer, where the default made four.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -sink_clustering_max_diameter 80 [list -clk_nets $leaf_nets]]
