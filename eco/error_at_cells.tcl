set out $::env(B2_OUT)
read_db $::env(B2_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc fail { message } {
  puts "B2 $message"
  exit 1
}

proc master { name } {
  set found [[ord::get_db] findMaster $name]
  if { $found eq "NULL" } {
    fail "no master $name"
  }
  return $found
}

proc inst { name } {
  set found [[ord::get_db_block] findInst $name]
  if { $found eq "NULL" } {
    fail "instance $name is not in the database"
  }
  return $found
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fail "[$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc filler { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc function { master_name } {
  return [regsub {x[0-9p]+f?$} [regsub {_ASAP7_75t_[A-Z]+$} $master_name {}] {}]
}

# CHANGE RECORD
# Every net that gains or loses a pin is routed again, and every new cell is
# listed for the frozen check.
set changed [dict create]
set added {}
proc touch { net } {
  global changed
  if { $net ne "NULL" } {
    dict set changed [$net getName] $net
  }
}

proc reconnect { iterm net } {
  set marked {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if { [$iterm getNet] ne "NULL" } {
    touch [$iterm getNet]
    $iterm disconnect
  }
  if { $net ne "NULL" } {
    $iterm connect $net
    touch $net
  }
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc new_net { name } {
  global block
  if { [$block findNet $name] ne "NULL" } {
    fail "net $name is already in the database"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

proc new_inst { master_name name } {
  global block added
  if { [$block findInst $name] ne "NULL" } {
    fail "instance $name is already in the database"
  }
  set created [odb::dbInst_create $block [master $master_name] $name]
  lappend added $created
  return $created
}

# A gate of the change: cell, name, output net and inputs as pin net pairs.
# Cells and nets share one name space in the netlist, so a gate named after
# its output net takes the suffix _gate.
proc gate { master_name name output inputs } {
  set created [new_inst $master_name [expr { $name eq $output ? "${name}_gate" : $name }]]
  foreach {pin net} $inputs {
    reconnect [$created findITerm $pin] $net
  }
  set output_net [new_net $output]
  foreach iterm [$created getITerms] {
    if { [$iterm isOutputSignal] } {
      reconnect $iterm $output_net
    }
  }
  return $output_net
}

proc sanitize { name } {
  return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

# CSR AREA
set csr_registers {}
foreach candidate [$block getInsts] {
  if { [regexp {^u_csr_(regs|axil)\.} [$candidate getName]] && [string match SDF* [[$candidate getMaster] getName]] } {
    lappend csr_registers $candidate
  }
}
set csr_x 0
set csr_y 0
foreach register $csr_registers {
  lassign [centre $register] x y
  set csr_x [expr { $csr_x + $x / [llength $csr_registers] }]
  set csr_y [expr { $csr_y + $y / [llength $csr_registers] }]
}
set reach [expr { round($::env(B2_REACH) * $dbu) }]
set csr_x0 [tcl::mathfunc::min {*}[lmap register $csr_registers { [$register getBBox] xMin }]]
set csr_x1 [tcl::mathfunc::max {*}[lmap register $csr_registers { [$register getBBox] xMax }]]
set csr_y0 [tcl::mathfunc::min {*}[lmap register $csr_registers { [$register getBBox] yMin }]]
set csr_y1 [tcl::mathfunc::max {*}[lmap register $csr_registers { [$register getBBox] yMax }]]
puts [format "B2 CSR registers %d in (%.1f %.1f) to (%.1f %.1f)" [llength $csr_registers] \
  [expr { $csr_x0 / double($dbu) }] [expr { $csr_y0 / double($dbu) }] [expr { $csr_x1 / double($dbu) }] \
  [expr { $csr_y1 / double($dbu) }]]

# CONE OF THE NEW REGISTER
# Copied from the resynthesized netlist: its registers by name, its other
# cells and nets under new names. A net at the cone's edge is a register
# output or a port of the layout; a gate whose inputs and function an
# existing gate of the CSR area already has takes that gate's output.
set file [open $::env(B2_CONE)]
set cone [read $file]
close $file
# A register far from the CSR area reaches it through buffers and inverter
# pairs, and the cone takes the copy of its output, of the same polarity,
# whose pins come nearest to the CSR registers.
proc nearest_copy { net } {
  global csr_x csr_y
  set best ""
  set seen [dict create]
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] here inverted
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$here getName]] } {
      continue
    }
    dict set seen [$here getName] 1
    foreach iterm [$here getITerms] {
      set cell [$iterm getInst]
      lassign [centre $cell] x y
      set distance [expr { abs($x - $csr_x) + abs($y - $csr_y) }]
      if { !$inverted && ($best eq "" || $distance < [lindex $best 0]) } {
        set best [list $distance $here]
      }
      set kind [function [[$cell getMaster] getName]]
      if { ![$iterm isInputSignal] || $kind ni {BUF INV} || [$cell isDoNotTouch] } {
        continue
      }
      foreach pin [$cell getITerms] {
        if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
          lappend pending [list [$pin getNet] [expr { $kind eq "INV" ? !$inverted : $inverted }]]
        }
      }
    }
  }
  return [lindex $best 1]
}

set mapped [dict create]
dict for {net entry} [dict get $cone boundary] {
  if { [dict exists $entry register] } {
    dict set mapped $net [nearest_copy [pin_net [inst [dict get $entry register]] [dict get $entry pin]]]
  } elseif { [dict exists $entry port] } {
    set bterm [$block findBTerm [dict get $entry port]]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      fail "port [dict get $entry port] is not in the database"
    }
    dict set mapped $net [$bterm getNet]
  } else {
    fail "constant $net at the cone's edge"
  }
}

set symmetric {INV BUF AND2 AND3 AND4 AND5 OR2 OR3 OR4 OR5 NAND2 NAND3 NOR2 NOR3 XOR2 XNOR2}

proc existing_gate { master_name inputs } {
  global symmetric block reach csr_x0 csr_y0 csr_x1 csr_y1
  set kind [function $master_name]
  set wanted [dict create]
  foreach {pin net} $inputs {
    dict set wanted $pin [$net getName]
  }
  set key [expr { $kind in $symmetric ? [lsort [dict values $wanted]] : [lsort -stride 2 $wanted] }]
  foreach iterm [[lindex $inputs 1] getITerms] {
    set other [$iterm getInst]
    if { ![$iterm isInputSignal] || [function [[$other getMaster] getName]] ne $kind || [$other isDoNotTouch] } {
      continue
    }
    lassign [centre $other] x y
    if { $x < $csr_x0 - $reach || $x > $csr_x1 + $reach || $y < $csr_y0 - $reach || $y > $csr_y1 + $reach } {
      continue
    }
    set have [dict create]
    set output NULL
    set outputs 0
    foreach pin [$other getITerms] {
      if { [$pin isInputSignal] } {
        dict set have [[$pin getMTerm] getName] [expr { [$pin getNet] eq "NULL" ? "" : [[$pin getNet] getName] }]
      } elseif { [$pin isOutputSignal] } {
        set output [$pin getNet]
        incr outputs
      }
    }
    set other_key [expr { $kind in $symmetric ? [lsort [dict values $have]] : [lsort -stride 2 $have] }]
    if { $outputs == 1 && $output ne "NULL" && $other_key eq $key } {
      return $output
    }
  }
  return NULL
}

set remaining [dict get $cone cells]
set reused 0
set copied 0
while { [dict size $remaining] > 0 } {
  set progress 0
  dict for {name cell} $remaining {
    set inputs {}
    set output_pin ""
    set ready 1
    dict for {pin net} [dict get $cell pins] {
      if { $pin in {Y CON SN} } {
        set output_pin $pin
        set output $net
      } elseif { [dict exists $mapped $net] } {
        lappend inputs $pin [dict get $mapped $net]
      } else {
        set ready 0
      }
    }
    if { !$ready } {
      continue
    }
    if { $output_pin ne "Y" } {
      fail "cell $name of the cone has output $output_pin"
    }
    set existing [expr { $::env(B2_REUSE) ? [existing_gate [dict get $cell master] $inputs] : "NULL" }]
    if { $existing ne "NULL" } {
      dict set mapped $output $existing
      incr reused
    } else {
      dict set mapped $output [gate [dict get $cell master] b2_[sanitize $name] b2_[sanitize $output] $inputs]
      incr copied
    }
    dict unset remaining $name
    set progress 1
  }
  if { !$progress } {
    fail "the cone has a loop or an input without a driver: [dict keys $remaining]"
  }
}
puts "B2 cone: $copied cells copied, $reused taken from existing gates"

# REGISTERS AND CLOCK GATE
# The flops are the layout's scan flop, D and QN as synthesized. The gate
# is the kit's x8 gate where it clocks more than 25 registers: the x4 that
# the flow takes there left 68 ps of slew at TT on 32 flops spread over
# 15 um, against the 60 ps limit.
set flops {}
set gate_name ""
dict for {name register} [dict get $cone registers] {
  if { [string match ICG* [dict get $register master]] } {
    set gate_name $name
    set gate_register $register
  } else {
    lappend flops $name
  }
}
if { $gate_name eq "" || [llength $flops] == 0 } {
  fail "the cone has no clock gate or no flops"
}
set flops [lsort -dictionary $flops]
set gate_master [expr { [llength $flops] > 25 ? "ICGx8DC_ASAP7_75t_L" : [dict get $gate_register master] }]
set clock_gate [new_inst $gate_master $gate_name]
set gated_clock [new_net b2_error_at_clock]
reconnect [$clock_gate findITerm GCLK] $gated_clock
reconnect [$clock_gate findITerm ENA] [dict get $mapped [dict get $gate_register pins ENA]]

# The layout's register names escape their brackets, as the DEF writes them.
set value_nets {}
set escaped {}
foreach name $flops {
  set register [dict get $cone registers $name]
  set flop [new_inst SDFHx1_ASAP7_75t_R [string map {[ \\[ ] \\]} $name]]
  lappend escaped [$flop getName]
  reconnect [$flop findITerm D] [dict get $mapped [dict get $register pins D]]
  reconnect [$flop findITerm CLK] $gated_clock
  regexp {\[(\d+)\]} $name -> bit
  set output [new_net b2_error_at_inverted_$bit]
  reconnect [$flop findITerm QN] $output
  dict set value_nets $bit $output
}
set flops $escaped
puts "B2 registers [llength $flops], clock gate $gate_master"

# READ AND WRITE DECODE OF 0x044
# Word address 0x011 differs from REVISION's 0x010 in bit 0 alone, so the
# selects reuse the metal fix's decode terms for the other bits.
proc register_net { name } {
  return [pin_net [inst $name] QN]
}
proc true_value { name } {
  set inverted [register_net $name]
  foreach iterm [$inverted getITerms] {
    if { [$iterm isInputSignal] && [function [[[$iterm getInst] getMaster] getName]] eq "INV" } {
      foreach pin [[$iterm getInst] getITerms] {
        if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
          return [$pin getNet]
        }
      }
    }
  }
  return [gate INVx1_ASAP7_75t_R b2_true_[sanitize $name] b2_true_[sanitize $name] [list A $inverted]]
}
proc net { name } {
  set found [[ord::get_db_block] findNet $name]
  if { $found eq "NULL" } {
    fail "net $name is not in the database"
  }
  return $found
}
proc read_address { bit } { return "u_csr_axil.read_address_q\[$bit\]\$_DFFE_PP_" }
proc write_address { bit } { return "u_csr_axil.write_address_q\[$bit\]\$_DFFE_PP_" }
proc read_data { bit } { return "u_csr_axil.rdata_q\[$bit\]\$_DFFE_PP_" }
set read_response {u_csr_axil.rresp_q[1]$_DFFE_PP_}
set write_response {u_csr_axil.bresp_q[1]$_DFFE_PP_}

set read_low [gate AND4x1_ASAP7_75t_R b2_read_decode_0 b2_read_decode_0 [list A [true_value [read_address 0]] \
  B [register_net [read_address 1]] C [register_net [read_address 8]] D [register_net [read_address 9]]]]
set read_low_held [gate NAND2x1_ASAP7_75t_R b2_read_decode_1 b2_read_decode_1 \
  [list A $read_low B [net m1_read_decode_4]]]
set read_select_inverted [gate OR2x2_ASAP7_75t_R b2_read_select_inverted b2_read_select_inverted \
  [list A [net m1_read_decode_3] B $read_low_held]]
set write_low [gate NAND2x1_ASAP7_75t_R b2_write_decode_0 b2_write_decode_0 \
  [list A [true_value [write_address 4]] B [true_value [write_address 0]]]]
set write_match [gate NOR2x1_ASAP7_75t_R b2_write_decode_1 b2_write_decode_1 \
  [list A $write_low B [net m1_write_decode_1]]]
set write_select_inverted [gate NAND2x1_ASAP7_75t_R b2_write_decode_2 b2_write_decode_2 \
  [list A $write_match B [net m1_write_decode_5]]]

# RESPONSES
# 0x044 answers OKAY: bit 1 of each response is held low while its select
# is active.
set old [pin_net [inst $read_response] D]
reconnect [[inst $read_response] findITerm D] \
  [gate AND2x2_ASAP7_75t_R b2_read_response_1 b2_read_response_1 [list A $old B $read_select_inverted]]
set old [pin_net [inst $write_response] D]
reconnect [[inst $write_response] findITerm D] [gate OA21x2_ASAP7_75t_R b2_write_response_1 b2_write_response_1 \
  [list A1 $write_select_inverted A2 [net m1_write_decode_7] B $old]]

# READ DATA
# Each bit takes an OR with the register's bit under the select. Bit 9 also
# takes REVISION's base-layer field, an OR with the metal fix's select.
set read_loads {}
foreach bit [lsort -integer [dict keys $value_nets]] {
  set selected [new_net b2_error_at_read_$bit]
  set and_gate [new_inst NOR2x1_ASAP7_75t_R b2_error_at_read_${bit}_gate]
  reconnect [$and_gate findITerm B] [dict get $value_nets $bit]
  reconnect [$and_gate findITerm Y] $selected
  lappend read_loads [$and_gate findITerm A]
  set register [inst [read_data $bit]]
  set old [pin_net $register D]
  if { $bit == 9 } {
    set data [gate OR3x1_ASAP7_75t_R b2_read_data_$bit b2_read_data_$bit \
      [list A $old B $selected C [net m1_read_select]]]
  } else {
    set data [gate OR2x2_ASAP7_75t_R b2_read_data_$bit b2_read_data_$bit [list A $old B $selected]]
  }
  reconnect [$register findITerm D] $data
}

# REVISION
# Bits 0 and 8 of the metal fix's OR gates go back to their groups' tie-low
# nets, so that REVISION reads base layers 2, metal fix 0.
foreach bit {0 8} {
  set output [$block findNet m1_read_data_${bit}_inverted]
  if { $output eq "NULL" } {
    set output [net m1_read_data_$bit]
  }
  set strapped 0
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set spare [$iterm getInst]
    if { ![regexp {^(spare_g\d+)_} [$spare getName] -> group] } {
      fail "bit $bit of REVISION is driven by [$spare getName], not a spare"
    }
    foreach pin [$spare getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] eq [net m1_read_select] } {
        reconnect $pin [net ${group}_low]
        incr strapped
      }
    }
  }
  if { $strapped == 0 } {
    fail "bit $bit of REVISION has no gate input on the metal fix's select"
  }
}

# The select drives the 32 AND gates through one buffer for each group of
# nine, the groups taken from west to east once the gates are placed.
set select_buffers {}

# CLOCK
# The gate hangs off the csr_clk leaf net of the counters that drives the
# fewest csr_ port registers, none where a leaf has none, and nearest to the
# CSR registers among those, so that the port registers' leaves keep their
# load as far as the tree allows.
proc sequential { inst } {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}
proc trace_registers { start direction } {
  set found {}
  set seen [dict create]
  set pending [list $start]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if { [[$cell getMaster] isBlock] } {
        continue
      }
      set toward [expr { $direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal] }]
      if { !$toward } {
        continue
      }
      if { [sequential $cell] } {
        lappend found [$cell getName]
        continue
      }
      foreach pin [$cell getITerms] {
        if { ($direction eq "forward" && [$pin isOutputSignal]) || ($direction eq "backward" && [$pin isInputSignal]) } {
          lappend pending [$pin getNet]
        }
      }
    }
  }
  return $found
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] ne "SIGNAL" || ![string match csr_* $name] || $name in {csr_aresetn csr_clk} } {
    continue
  }
  set direction [expr { [$bterm getIoType] eq "INPUT" ? "forward" : "backward" }]
  foreach register [trace_registers [$bterm getNet] $direction] {
    dict set port_registers $register 1
  }
}
puts "B2 csr_ port registers [dict size $port_registers]"

set leaves [dict create]
foreach register $csr_registers {
  if { ![regexp {^u_csr_regs\.(issued_count|busy_count|stalled_count|tile_count|error_q)} [$register getName]] } {
    continue
  }
  set leaf [pin_net $register CLK]
  dict set leaves [$leaf getName] $leaf
}
set best ""
dict for {name leaf} $leaves {
  set holds {}
  set driver NULL
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [dict exists $port_registers [[$iterm getInst] getName]] } {
      lappend holds [[$iterm getInst] getName]
    }
  }
  if { $driver eq "NULL" || [function [[$driver getMaster] getName]] ni {BUF CKINVDC INV} } {
    fail "leaf $name is driven by no buffer"
  }
  lassign [centre $driver] x y
  set distance [expr { abs($x - $csr_x) + abs($y - $csr_y) }]
  puts [format "B2 leaf %s: %d csr_ port registers, driver %.1f um from the CSR registers' centre" $name \
    [llength $holds] [expr { $distance / double($dbu) }]]
  set rank [list [llength $holds] $distance]
  if { $best eq "" || [lindex $rank 0] < [lindex $best 0 0] ||
       ([lindex $rank 0] == [lindex $best 0 0] && [lindex $rank 1] < [lindex $best 0 1]) } {
    set best [list $rank $leaf]
  }
}
if { $best eq "" } {
  fail "no csr_clk leaf net of the counters"
}
set clock_leaf [lindex $best 1]
reconnect [$clock_gate findITerm CLK] $clock_leaf

# Where the port registers' mean arrival needs it, B2_MOVED_SINKS CSR
# registers that are no port registers leave the other leaves for the gate's
# leaf, the nearest to its buffer first, from the leaves with the most port
# registers: the other leaves then drive less load, and so do their port
# registers' clocks.
set moved {}
if { $::env(B2_MOVED_SINKS) > 0 } {
  set leaf_driver NULL
  foreach iterm [$clock_leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_driver [$iterm getInst]
    }
  }
  lassign [centre $leaf_driver] leaf_x leaf_y
  set candidates {}
  dict for {name leaf} $leaves {
    if { $leaf eq $clock_leaf } {
      continue
    }
    set port_count 0
    foreach iterm [$leaf getITerms] {
      if { [dict exists $port_registers [[$iterm getInst] getName]] } {
        incr port_count
      }
    }
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if { [$iterm isOutputSignal] || [dict exists $port_registers [$sink getName]] ||
           ![regexp {^u_csr_(regs|axil)\.} [$sink getName]] } {
        continue
      }
      lassign [centre $sink] x y
      lappend candidates [list [expr { -$port_count }] [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }] $iterm]
    }
  }
  foreach entry [lrange [lsort -integer -index 1 [lsort -integer -index 0 $candidates]] 0 [expr { $::env(B2_MOVED_SINKS) - 1 }]] {
    set iterm [lindex $entry 2]
    lappend moved [[$iterm getInst] getName]
    reconnect $iterm $clock_leaf
  }
  puts "B2 moved [llength $moved] CSR sinks onto [$clock_leaf getName]: $moved"
}

# Where B2_GATE_AT_LEAF is set, the gate stands beside the leaf's buffer, so
# that the leaf net gains a short stub and keeps its shape when it is routed
# again; else it stands among its flops.
set anchors [dict create]
if { $::env(B2_GATE_AT_LEAF) } {
  foreach iterm [$clock_leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set anchors $clock_gate [centre [$iterm getInst]]
    }
  }
}
puts "B2 clock gate on [$clock_leaf getName], [lindex $best 0 0] csr_ port registers on it"

# SCAN
# The chains end at their scan_out ports on the north edge, and the wire into
# each port comes up from the chain's own region. The new flops join the
# chains there, between the port's driver and the port, as many to a chain as
# keeps the chains within one flop of each other, so that no chain takes a
# detour. Flops and chains are matched from west to east, by the places of
# the read data registers that the flops feed and of the ports.
proc scan_next { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if { [$iterm isInputSignal] && [function [[$cell getMaster] getName]] in {BUF INV} } {
      foreach pin [$cell getITerms] {
        if { [$pin isOutputSignal] } {
          set next [scan_next [$pin getNet]]
          if { $next ne "NULL" } {
            return $next
          }
        }
      }
    }
  }
  return NULL
}
set chains {}
set ports {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  set chain {}
  set flop [scan_next [[$block findBTerm "scan_in\[$k\]"] getNet]]
  while { $flop ne "NULL" } {
    if { [llength $chain] > 20000 } {
      fail "chain $k runs in a loop"
    }
    lappend chain $flop
    set flop [scan_next [pin_net $flop QN]]
  }
  lappend chains $chain
  set port [$block findBTerm "scan_out\[$k\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    fail "chain $k has no scan_out port"
  }
  lappend ports $port
}
set lengths [lmap chain $chains { llength $chain }]
puts "B2 chains [llength $chains], lengths $lengths"

set shares [lrepeat [llength $chains] 0]
for {set n 0} {$n < [llength $flops]} {incr n} {
  set shortest 0
  for {set k 1} {$k < [llength $chains]} {incr k} {
    if { [lindex $lengths $k] + [lindex $shares $k] < [lindex $lengths $shortest] + [lindex $shares $shortest] } {
      set shortest $k
    }
  }
  lset shares $shortest [expr { [lindex $shares $shortest] + 1 }]
}
proc port_x { port } {
  return [[[lindex [$port getBPins] 0] getBBox] xMin]
}
set by_port [lsort -integer -index 0 [lmap port $ports k [lsearch -all [lrepeat [llength $ports] x] x] {
  list [port_x $port] $k }]]
set by_data [lsort -integer -index 0 [lmap name $flops {
  regexp {\[(\d+)\\?\]} $name -> bit
  list [lindex [centre [inst [read_data $bit]]] 0] $name }]]
set scan_rows {}
set next 0
foreach entry $by_port {
  set k [lindex $entry 1]
  set port [lindex $ports $k]
  set order [lmap item [lrange $by_data $next [expr { $next + [lindex $shares $k] - 1 }]] { inst [lindex $item 1] }]
  incr next [lindex $shares $k]
  set driver NULL
  foreach iterm [[$port getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" } {
    fail "scan_out\[$k\] has no driver"
  }
  set previous [new_net b2_scan_tail_$k]
  reconnect $driver $previous
  foreach flop $order {
    regexp {\[(\d+)\\?\]} [$flop getName] -> bit
    reconnect [$flop findITerm SI] $previous
    reconnect [$flop findITerm SE] [pin_net [inst [read_data $bit]] SE]
    set previous [pin_net $flop QN]
  }
  set buffer [new_inst BUFx2_ASAP7_75t_R b2_scan_out_buffer_$k]
  reconnect [$buffer findITerm A] $previous
  reconnect [$buffer findITerm Y] [$port getNet]
  lappend scan_rows [list $k [[$driver getInst] getName] [lmap flop $order { $flop getName }] "scan_out\[$k\]"]
  puts "B2 chain $k: [llength $order] flops after [[$driver getInst] getName], before scan_out\[$k\]"
}
set lengths [lmap chain $chains share $shares { expr { [llength $chain] + $share } }]
puts "B2 chain lengths after the change $lengths"

# PLACEMENT
# New cells take sites within the reach of the CSR registers, where only
# fill or decap stands and no signal wire lies over the cell on M1. They keep
# B2_HALO sites from the existing cells, whose pins' held wires otherwise
# crowd the router's way to the new pins. Each row is a list of free
# intervals.
set region_x0 [expr { $csr_x0 - $reach }]
set region_x1 [expr { $csr_x1 + $reach }]
set region_y0 [expr { $csr_y0 - $reach }]
set region_y1 [expr { $csr_y1 + $reach }]
set rows {}
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $region_y0 && [$box yMax] <= $region_y1 } {
    lappend rows $row
    set site_width [[$row getSite] getWidth]
  }
}
set blocked [dict create]
foreach row $rows {
  dict set blocked [[$row getBBox] yMin] {}
}
proc block_span { y x0 x1 } {
  global blocked
  if { [dict exists $blocked $y] } {
    dict lappend blocked $y [list $x0 $x1]
  }
}
set row_height [[[lindex $rows 0] getSite] getHeight]
set region_fillers {}
set region_nets [dict create]
foreach candidate [$block getInsts] {
  set box [$candidate getBBox]
  if { [$box xMax] <= $region_x0 || [$box xMin] >= $region_x1 || [$box yMax] <= $region_y0 ||
       [$box yMin] >= $region_y1 || [$candidate getPlacementStatus] eq "NONE" } {
    continue
  }
  if { [filler $candidate] } {
    lappend region_fillers $candidate
    continue
  }
  foreach iterm [$candidate getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK RESET SCAN} } {
      dict set region_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set halo [expr { $::env(B2_HALO) * $site_width }]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    block_span $y [expr { [$box xMin] - $halo }] [expr { [$box xMax] + $halo }]
  }
}
set m1_shapes 0
set m2_shapes [dict create]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
dict for {name signal} $region_nets {
  if { [$signal isSpecial] || [$signal getWire] eq "NULL" } {
    continue
  }
  $walker begin [$signal getWire]
  while { [$walker next $shape] } {
    if { [$shape xMax] <= $region_x0 || [$shape xMin] >= $region_x1 || [$shape yMax] <= $region_y0 ||
         [$shape yMin] >= $region_y1 } {
      continue
    }
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach row $rows {
      set box [$row getBBox]
      if { [$shape yMin] >= [$box yMax] || [$shape yMax] <= [$box yMin] } {
        continue
      }
      if { "M1" in $layers } {
        block_span [$box yMin] [$shape xMin] [$shape xMax]
        incr m1_shapes
      }
      if { "M2" in $layers } {
        dict lappend m2_shapes [$box yMin] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
puts "B2 region ([expr { $region_x0 / double($dbu) }] [expr { $region_y0 / double($dbu) }]) to\
  ([expr { $region_x1 / double($dbu) }] [expr { $region_y1 / double($dbu) }]), [llength $rows] rows,\
  $m1_shapes M1 wire pieces over them"

set free [dict create]
foreach row $rows {
  set box [$row getBBox]
  set start [expr { max([$box xMin], [$box xMin] + (($region_x0 - [$box xMin] + $site_width - 1) / $site_width) * $site_width) }]
  set end [expr { min([$box xMax], $region_x1) }]
  set intervals {}
  foreach span [lsort -integer -index 0 [dict get $blocked [$box yMin]]] {
    lassign $span x0 x1
    set x0 [expr { [$box xMin] + (($x0 - [$box xMin]) / $site_width) * $site_width }]
    set x1 [expr { [$box xMin] + (($x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
    if { $x0 > $start } {
      lappend intervals [list $start [expr { min($x0, $end) }]]
    }
    set start [expr { max($start, $x1) }]
  }
  if { $start < $end } {
    lappend intervals [list $start $end]
  }
  dict set free [[$row getBBox] yMin] [list $row [lsearch -all -inline -not -exact $intervals {}]]
}

# M2 below the held wires
# The router reaches a cell's M1 pins through M2, and a few cells have pins
# or obstructions on M2 themselves. A spot is taken only where at most
# B2_M2_TRACKS of the row's M2 tracks carry a held wire over the cell, and
# where no held M2 shape comes within a track of the cell's own M2 shapes.
set m2_geometry [dict create]
proc m2_boxes { master } {
  global m2_geometry
  set name [$master getName]
  if { ![dict exists $m2_geometry $name] } {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2" } {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2" } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set m2_geometry $name $boxes
  }
  return [dict get $m2_geometry $name]
}

proc spot_is_clear { masters x y } {
  global m2_shapes free
  if { ![dict exists $m2_shapes $y] } {
    return 1
  }
  set flipped [expr { [[lindex [dict get $free $y] 0] getOrient] eq "MX" }]
  set near 36
  set left $x
  foreach master $masters {
    set width [$master getWidth]
    set height [$master getHeight]
    set tracks [dict create]
    foreach held [dict get $m2_shapes $y] {
      lassign $held hx0 hy0 hx1 hy1
      if { $hx1 <= $left || $hx0 >= $left + $width } {
        continue
      }
      dict set tracks [expr { ($hy0 + $hy1) / 2 }] 1
      foreach box [m2_boxes $master] {
        lassign $box bx0 by0 bx1 by1
        if { $flipped } {
          lassign [list [expr { $height - $by1 }] [expr { $height - $by0 }]] by0 by1
        }
        if { $hx0 < $left + $bx1 + 2 * $near && $hx1 > $left + $bx0 - 2 * $near && $hy0 < $y + $by1 + $near &&
             $hy1 > $y + $by0 - $near } {
          return 0
        }
      }
    }
    if { [dict size $tracks] > $::env(B2_M2_TRACKS) } {
      return 0
    }
    incr left $width
  }
  return 1
}

# The free spot nearest to the target, as (cost, x, row), or nothing.
proc nearest_spot { masters target_x target_y } {
  global free
  set width [tcl::mathop::+ {*}[lmap master $masters { $master getWidth }]]
  set best ""
  dict for {y entry} $free {
    lassign $entry row intervals
    set dy [expr { abs($y - $target_y) }]
    if { $best ne "" && $dy >= [lindex $best 0] } {
      continue
    }
    foreach interval $intervals {
      lassign $interval x0 x1
      if { $x1 - $x0 < $width } {
        continue
      }
      set x [expr { min(max($target_x - $width / 2, $x0), $x1 - $width) }]
      set x [expr { $x0 + (($x - $x0) / $::site_width) * $::site_width }]
      for {set step 0} {1} {incr step} {
        set options [lsort -unique [list [expr { $x + $step * $::site_width }] [expr { $x - $step * $::site_width }]]]
        set options [lmap option $options { expr { $option >= $x0 && $option + $width <= $x1 ? $option : [continue] } }]
        if { [llength $options] == 0 } {
          break
        }
        set found ""
        foreach option $options {
          set cost [expr { $dy + abs($option + $width / 2 - $target_x) }]
          if { $best ne "" && $cost >= [lindex $best 0] } {
            continue
          }
          if { [spot_is_clear $masters $option $y] } {
            set found [list $cost $option $y]
            break
          }
        }
        if { $found ne "" } {
          set best $found
          break
        }
        if { $best ne "" && $dy + $step * $::site_width >= [lindex $best 0] } {
          break
        }
      }
    }
  }
  return $best
}

proc take_spot { x y width } {
  global free
  lassign [dict get $free $y] row intervals
  set kept {}
  foreach interval $intervals {
    lassign $interval x0 x1
    if { $x >= $x0 && $x + $width <= $x1 } {
      if { $x > $x0 } {
        lappend kept [list $x0 $x]
      }
      if { $x + $width < $x1 } {
        lappend kept [list [expr { $x + $width }] $x1]
      }
    } else {
      lappend kept $interval
    }
  }
  dict set free $y [list $row $kept]
  return $row
}

proc give_spot { x y width } {
  global free
  lassign [dict get $free $y] row intervals
  lappend intervals [list $x [expr { $x + $width }]]
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    if { [llength $merged] > 0 && [lindex $merged end 1] == [lindex $interval 0] } {
      lset merged end 1 [lindex $interval 1]
    } else {
      lappend merged $interval
    }
  }
  dict set free $y [list $row $merged]
}

proc place_at { cell x y } {
  set row [take_spot $x $y [[$cell getMaster] getWidth]]
  $cell setOrient [$row getOrient]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Where a cell's pins pull it: the mean of the places of the cells that
# share its nets, placed ones only.
proc pull { cell } {
  global anchors
  if { [dict exists $anchors $cell] } {
    return [dict get $anchors $cell]
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$cell getITerms] {
    set signal [$iterm getNet]
    if { $signal eq "NULL" || [$signal getSigType] ne "SIGNAL" || [llength [$signal getITerms]] > 40 } {
      continue
    }
    foreach other [$signal getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $cell || [$neighbour getPlacementStatus] eq "NONE" } {
        continue
      }
      lassign [centre $neighbour] nx ny
      set x [expr { $x + $nx }]
      set y [expr { $y + $ny }]
      incr count
    }
  }
  if { $count == 0 } {
    return [list $::csr_x $::csr_y]
  }
  return [list [expr { round($x / $count) }] [expr { round($y / $count) }]]
}

proc place_near { cell } {
  lassign [pull $cell] x y
  set spot [nearest_spot [$cell getMaster] $x $y]
  if { $spot eq "" } {
    fail "no free site for [$cell getName] within reach of the CSR registers"
  }
  place_at $cell [lindex $spot 1] [lindex $spot 2]
}

foreach cell $added {
  $cell setPlacementStatus NONE
}
# first pass: cells with most placed neighbours first
set unplaced $added
while { [llength $unplaced] > 0 } {
  set best ""
  foreach cell $unplaced {
    set placed 0
    foreach iterm [$cell getITerms] {
      set signal [$iterm getNet]
      if { $signal eq "NULL" || [$signal getSigType] ne "SIGNAL" || [llength [$signal getITerms]] > 40 } {
        continue
      }
      foreach other [$signal getITerms] {
        if { [[$other getInst] getPlacementStatus] ne "NONE" && [$other getInst] ne $cell } {
          incr placed
        }
      }
    }
    if { $best eq "" || $placed > [lindex $best 0] } {
      set best [list $placed $cell]
    }
  }
  set cell [lindex $best 1]
  place_near $cell
  set unplaced [lsearch -all -inline -not -exact $unplaced $cell]
}
# refinement: each cell again at the pull of all its neighbours
for {set pass 0} {$pass < 3} {incr pass} {
  foreach cell $added {
    lassign [$cell getLocation] x y
    give_spot $x $y [[$cell getMaster] getWidth]
    $cell setPlacementStatus NONE
    place_near $cell
  }
}

# SELECT BUFFERS
# Placed after the AND gates, west to east, one for each nine gates.
set loads [lsort -integer -index 0 [lmap iterm $read_loads { list [lindex [centre [$iterm getInst]] 0] $iterm }]]
set groups [expr { ([llength $loads] + 8) / 9 }]
for {set k 0} {$k < $groups} {incr k} {
  set buffer_net [new_net b2_read_select_inverted_$k]
  set buffer [new_inst BUFx2_ASAP7_75t_R b2_read_select_buffer_$k]
  reconnect [$buffer findITerm A] $read_select_inverted
  reconnect [$buffer findITerm Y] $buffer_net
  foreach entry [lrange $loads [expr { $k * 9 }] [expr { $k * 9 + 8 }]] {
    reconnect [lindex $entry 1] $buffer_net
  }
  $buffer setPlacementStatus NONE
  place_near $buffer
}

reconnect [$clock_gate findITerm SE] [pin_net [inst [lindex $flops 0]] SE]
set lengths [lmap chain $chains share $shares { expr { [llength $chain] + $share } }]
puts "B2 chain lengths after the change $lengths"

# SPARE GROUPS
# Groups of the kind the derivative has, in the free sites of the north
# strip left after the new cells, at the given places.
set group_cells {
  tielo TIELOx1  inv0 INVx1  inv1 INVx1  nand0 NAND2x1  nand1 NAND2x1  nor0 NOR2x1  nor1 NOR2x1
  aoi22 AOI22x1  oai22 OAI22x1  xor2 XOR2x1  buf BUFx2
}
set group_masters [lmap {kind cell} $group_cells { master ${cell}_ASAP7_75t_R }]
set number 0
foreach name [$block getInsts] {
  if { [regexp {^spare_g(\d+)_} [$name getName] -> group] } {
    set number [expr { max($number, [scan $group %d] + 1) }]
  }
}
set spare_rows {}
foreach {x y} $::env(B2_SPARE_PLACES) {
  set spot [nearest_spot $group_masters [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
  if { $spot eq "" } {
    fail "no room for a spare group near ($x, $y)"
  }
  lassign $spot cost left row_y
  set group [format "spare_g%02d" $number]
  set low [new_net ${group}_low]
  set x_here $left
  foreach {kind cell} $group_cells {
    set spare [new_inst ${cell}_ASAP7_75t_R ${group}_$kind]
    place_at $spare $x_here $row_y
    foreach iterm [$spare getITerms] {
      if { [$iterm getSigType] ne "SIGNAL" } {
        continue
      }
      if { ($kind eq "tielo" && [$iterm isOutputSignal]) || ($kind ne "tielo" && [$iterm isInputSignal]) } {
        reconnect $iterm $low
      }
    }
    $spare setDoNotTouch 1
    incr x_here [[$spare getMaster] getWidth]
  }
  $low setDoNotTouch 1
  lappend spare_rows [list $group [format %.3f [expr { $left / double($dbu) }]] [format %.3f [expr { $row_y / double($dbu) }]]]
  puts [format "B2 %s at (%.3f, %.3f)" $group [expr { $left / double($dbu) }] [expr { $row_y / double($dbu) }]]
  incr number
}

# FILL AND DECAP
# Those under a new cell come out, and the sites of theirs that no new cell
# takes get one-site fill of the same Vt.
set removed {}
set destroyed [dict create]
set refill [dict create]
foreach cell $added {
  set box [$cell getBBox]
  foreach other $region_fillers {
    if { [dict exists $destroyed $other] } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax] || [$other_box yMax] <= [$box yMin] ||
         [$other_box yMin] >= [$box yMax] } {
      continue
    }
    set vt [regsub {.*_ASAP7_75t_} [[$other getMaster] getName] {}]
    for {set x [$other_box xMin]} {$x < [$other_box xMax]} {incr x $site_width} {
      dict set refill [list $x [$other_box yMin]] [list $vt [$other getOrient]]
    }
    lappend removed [$other getName]
    dict set destroyed $other 1
    odb::dbInst_destroy $other
  }
}
set fill_masters {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill_masters $cell [expr { [[master ${cell}_ASAP7_75t_R] getWidth] / $site_width }]
}
set open_sites [dict create]
dict for {spot entry} $refill {
  lassign $spot x y
  set taken 0
  foreach cell $added {
    set box [$cell getBBox]
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      set taken 1
      break
    }
  }
  if { !$taken } {
    dict set open_sites $y $x $entry
  }
}
set filled 0
dict for {y sites} $open_sites {
  set xs [lsort -integer [dict keys $sites]]
  set i 0
  while { $i < [llength $xs] } {
    set x [lindex $xs $i]
    lassign [dict get $sites $x] vt orient
    set run 1
    while { $i + $run < [llength $xs] && [lindex $xs [expr { $i + $run }]] == $x + $run * $site_width &&
            [dict get $sites [lindex $xs [expr { $i + $run }]]] eq [list $vt $orient] } {
      incr run
    }
    foreach {cell sites_wide} $fill_masters {
      while { $run >= $sites_wide } {
        set fill [new_inst ${cell}_ASAP7_75t_$vt b2_fill_$filled]
        $fill setOrient $orient
        $fill setLocation $x $y
        $fill setPlacementStatus PLACED
        incr filled
        incr x [expr { $sites_wide * $site_width }]
        incr i $sites_wide
        incr run -$sites_wide
      }
    }
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "B2 removed [llength $removed] fill and decap cells, added $filled fill and decap cells in their open sites"

# CHECKS
# Every new cell is placed and on power, and no cell takes a net's name.
foreach cell $added {
  if { [$block findNet [$cell getName]] ne "NULL" } {
    fail "cell [$cell getName] has the name of a net"
  }
  if { [$cell getPlacementStatus] eq "NONE" } {
    fail "[$cell getName] is not placed"
  }
  foreach iterm [$cell getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      fail "[$cell getName]/[[$iterm getMTerm] getName] is on no supply"
    }
  }
}

# RESULTS
# The nets that gained or lost a pin lose their wires here and are routed
# again in a session of their own.
dict for {name signal} $changed {
  if { [$signal getWire] ne "NULL" } {
    odb::dbWire_destroy [$signal getWire]
  }
}
set file [open $out/nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
set ends {}
set dont_touch {}
foreach cell [$block getInsts] {
  if { [$cell isDoNotTouch] } {
    lappend dont_touch [$cell getName]
  }
}
dict for {name signal} $changed {
  foreach iterm [$signal getITerms] {
    set cell [$iterm getInst]
    if { [$iterm isInputSignal] && [sequential $cell] && [[$iterm getMTerm] getName] ni {CLK} } {
      lappend ends "[$cell getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set file [open $out/endpoints.txt w]
puts $file [join [lsort -unique $ends] \n]
close $file
# Clock nets of the port registers in the region, up to the clock ports,
# whose neighbouring tracks the routing keeps free, and the region's box.
set guarded [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] ne "SIGNAL" || [regexp {^(scan_|rst_n$|csr_aresetn$|clk$|csr_clk$)} $name] } {
    continue
  }
  set direction [expr { [$bterm getIoType] eq "INPUT" ? "forward" : "backward" }]
  foreach register [trace_registers [$bterm getNet] $direction] {
    set cell [inst $register]
    lassign [centre $cell] x y
    if { $x < $region_x0 || $x > $region_x1 || $y < $region_y0 || $y > $region_y1 ||
         [$cell findITerm CLK] eq "NULL" } {
      continue
    }
    set clock [[$cell findITerm CLK] getNet]
    while { $clock ne "NULL" && ![dict exists $guarded [$clock getName]] } {
      dict set guarded [$clock getName] 1
      set upper NULL
      foreach iterm [$clock getITerms] {
        set driver [$iterm getInst]
        if { [$iterm isOutputSignal] && [function [[$driver getMaster] getName]] in {BUF INV CKINVDC ICG} } {
          set upper [[$driver findITerm [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]] getNet]
        }
      }
      set clock $upper
    }
  }
}
set file [open $out/guard_nets.txt w]
puts $file [join [lsort [dict keys $guarded]] \n]
close $file
set file [open $out/guard_box.txt w]
puts $file "$region_x0 $region_y0 $region_x1 $region_y1"
close $file
set file [open $out/dont_touch.txt w]
puts $file [join [lsort $dont_touch] \n]
close $file
set file [open $out/added.tsv w]
puts $file [join {cell master x_um y_um distance_um} \t]
foreach cell $added {
  lassign [centre $cell] x y
  set dx [expr { max(0, $csr_x0 - $x, $x - $csr_x1) }]
  set dy [expr { max(0, $csr_y0 - $y, $y - $csr_y1) }]
  puts $file [join [list [$cell getName] [[$cell getMaster] getName] [format %.3f [expr { $x / double($dbu) }]] \
    [format %.3f [expr { $y / double($dbu) }]] [format %.1f [expr { ($dx + $dy) / double($dbu) }]]] \t]
}
close $file
set file [open $out/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
set file [open $out/scan.tsv w]
puts $file [join {chain after flops before} \t]
foreach row $scan_rows {
  puts $file [join [list [lindex $row 0] [lindex $row 1] [join [lindex $row 2] " "] [lindex $row 3]] \t]
}
close $file
set file [open $out/spare_groups.tsv w]
puts $file [join {group x_um y_um} \t]
foreach row $spare_rows {
  puts $file [join $row \t]
}
close $file
set file [open $out/clock.txt w]
puts $file "gate $gate_name $gate_master on [$clock_leaf getName]"
foreach name $moved {
  puts $file "moved $name"
}
close $file
puts "B2 cells added [llength $added], nets changed [dict size $changed]"
write_db $out/patched.odb
write_def $out/patched.def
