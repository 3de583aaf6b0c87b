set out $::env(METAL_OUT)

read_db $::env(METAL_START)
set block [ord::get_db_block]

# REGISTERS AND THEIR TERMS
# Names as the routed netlist gives them. Every register is a scan flop with
# D and QN only. A few terms that the read and write decoders of the layout
# already compute are taken as they are, each found by its cell and inputs,
# so that a different layout stops the fix instead of feeding it a wrong net.
proc fail { message } {
  puts "METAL $message"
  exit 1
}

proc register { name } {
  global block
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    fail "register $name is not in the database"
  }
  foreach pin {D QN} {
    if { [$inst findITerm $pin] eq "NULL" } {
      fail "register $name ([[$inst getMaster] getName]) has no pin $pin"
    }
  }
  return $inst
}

proc inverted { name } {
  set net [[[register $name] findITerm QN] getNet]
  if { $net eq "NULL" } {
    fail "register $name drives no net"
  }
  return [$net getName]
}

# The output of the cell of the given kind whose inputs are exactly the nets.
proc term { pattern names } {
  global block
  set first [$block findNet [lindex $names 0]]
  foreach pin [$first getITerms] {
    set inst [$pin getInst]
    if { ![$pin isInputSignal] || ![string match $pattern [[$inst getMaster] getName]] } {
      continue
    }
    set inputs {}
    set output NULL
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] } {
        lappend inputs [expr {[$other getNet] eq "NULL" ? "" : [[$other getNet] getName]}]
      } elseif { [$other isOutputSignal] } {
        set output [$other getNet]
      }
    }
    if { [lsort $inputs] eq [lsort $names] && $output ne "NULL" } {
      return [$output getName]
    }
  }
  fail "no $pattern cell computes [join $names {, }]"
}

proc true_value { name } {
  return [term INVx* [list [inverted $name]]]
}

proc read_address { bit } {
  return "u_csr_axil.read_address_q\\\[$bit\\\]\$_DFFE_PP_"
}
proc write_address { bit } {
  return "u_csr_axil.write_address_q\\\[$bit\\\]\$_DFFE_PP_"
}
proc read_data { bit } {
  return "u_csr_axil.rdata_q\\\[$bit\\\]\$_DFFE_PP_"
}
set read_held {u_csr_axil.read_held$_SDFFE_PP0P_}
set address_held {u_csr_axil.address_held$_SDFFE_PP0P_}
set data_held {u_csr_axil.data_held$_SDFFE_PP0P_}
set read_response {u_csr_axil.rresp_q\[1\]$_DFFE_PP_}
set write_response {u_csr_axil.bresp_q\[1\]$_DFFE_PP_}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set ra$bit [inverted [read_address $bit]]
  set wa$bit [inverted [write_address $bit]]
}
set read_low_bits [term AND4x* [list $ra0 $ra1 $ra8 $ra9]]
set write_enable [term AND2x* [list [true_value $address_held] [true_value $data_held]]]
set write_high_bits [term AND2x* [list $wa8 $wa9]]

# DECODERS
# Each gate: output net, function, inputs, the registers it is placed near
# and what it serves. An input is a net, another gate's output, "d:REGISTER"
# (the register's D net before the fix) or "tie" (left on the group's tie-low
# net). The selects are NAND and NOR trees, which take a net that must be 1
# at even depth and one that must be 0 at odd depth.
#   read select: read_held & (read_address_q == 0x010)
#   write select: write_enable & (write_address_q == 0x010)
set read_registers [list [lmap bit {0 1 2 3 4 5 6 7 8 9} { read_address $bit }] $read_held]
set write_registers [list [lmap bit {0 1 2 3 4 5 6 7 8 9} { write_address $bit }] $address_held $data_held]
set read_place [list [concat {*}$read_registers] "read_address_q, read_held"]
set write_place [list [concat {*}$write_registers] "write_address_q, write_enable"]
set gates [list \
  [list m1_read_decode_0 nand [list $ra2 $ra3] {*}$read_place] \
  [list m1_read_decode_1 nand [list $ra5 $ra6] {*}$read_place] \
  [list m1_read_decode_2 nor {m1_read_decode_0 m1_read_decode_1} {*}$read_place] \
  [list m1_read_decode_3 nand [list $ra7 m1_read_decode_2] {*}$read_place] \
  [list m1_read_decode_4 nor [list $ra4 [inverted $read_held]] {*}$read_place] \
  [list m1_read_decode_5 nand [list $read_low_bits m1_read_decode_4] {*}$read_place] \
  [list m1_read_match nor {m1_read_decode_3 m1_read_decode_5} {*}$read_place] \
  [list m1_read_select buf {m1_read_match} {*}$read_place] \
  [list m1_write_decode_0 nand [list [true_value [write_address 4]] $wa0] {*}$write_place] \
  [list m1_write_decode_1 nand [list $wa1 $wa2] {*}$write_place] \
  [list m1_write_decode_2 nand [list $wa3 $wa5] {*}$write_place] \
  [list m1_write_decode_3 nand [list $wa6 $wa7] {*}$write_place] \
  [list m1_write_decode_4 nor {m1_write_decode_0 m1_write_decode_1} {*}$write_place] \
  [list m1_write_decode_5 nor {m1_write_decode_2 m1_write_decode_3} {*}$write_place] \
  [list m1_write_decode_6 nand {m1_write_decode_4 m1_write_decode_5} {*}$write_place] \
  [list m1_write_decode_7 nand [list $write_enable $write_high_bits] {*}$write_place] \
  [list m1_write_select nor {m1_write_decode_6 m1_write_decode_7} {*}$write_place]]

# REGISTER INPUTS
# The read data bits 0, 8 and 16 are 0 at the unmapped address, so each takes
# an OR with the read select. Bit 1 of each response is 1 there, so it takes
# an AND with the complement of its select. Bits 1 to 7 of the read data take
# an OR with a tie-low input: the metal-fix field of REVISION, which the next
# fix sets by moving that input to the read select (and bit 0's to its
# group's tie net). Each is one XOR, which serves both because the old input
# is fixed whenever the select is 1, or two cells: a NOR and an inverter for
# the OR, an inverter and a NOR for the AND.
set inputs [list \
  [list 0 or m1_read_select] [list 8 or m1_read_select] [list 16 or m1_read_select] \
  [list 1 or tie] [list 2 or tie] [list 3 or tie] [list 4 or tie] [list 5 or tie] [list 6 or tie] [list 7 or tie]]
set bits {}
foreach entry $inputs {
  lassign $entry bit function select
  lappend bits [list m1_read_data_$bit $function $select [read_data $bit] rdata_q\[$bit\]]
}
lappend bits [list m1_read_response_1 and_not m1_read_select $read_response rresp_q\[1\]]
lappend bits [list m1_write_response_1 and_not m1_write_select $write_response bresp_q\[1\]]

# SPARES
# A spare is free while its output is open and every input is on its group's
# tie-low net. Each function lists the cells that can serve it, in order of
# preference, with the pins that take each input: an AOI22 or OAI22 with its
# pins paired serves as a NOR2 or NAND2, and any inverting cell with all its
# inputs joined as an inverter.
set kinds {
  inv  {INVx1 {A} NOR2x1 {{A B}} NAND2x1 {{A B}} AOI22x1 {{A1 A2 B1 B2}} OAI22x1 {{A1 A2 B1 B2}}}
  nand {NAND2x1 {A B} OAI22x1 {{A1 A2} {B1 B2}}}
  nor  {NOR2x1 {A B} AOI22x1 {{A1 A2} {B1 B2}}}
  xor  {XOR2x1 {A B}}
  buf  {BUFx2 {A}}
}
set candidates {}
set tie [dict create]
set dont_touch {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend dont_touch [$inst getName]
  }
  if { ![regexp {^(spare_g\d+)_} [$inst getName] -> group] } {
    continue
  }
  set cell [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
  if { $cell eq "TIELOx1" } {
    dict set tie $group [[$inst findITerm L] getNet]
    continue
  }
  lappend candidates [list $inst $group $cell]
}
set spares {}
foreach entry $candidates {
  lassign $entry inst group cell
  if { ![dict exists $tie $group] } {
    fail "group $group has no tie-low cell"
  }
  set open 1
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] ne [dict get $tie $group] } {
      set open 0
    }
    if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
      set open 0
    }
  }
  if { $open } {
    lappend spares $entry
  }
}
puts "METAL free spares [llength $spares] in [dict size $tie] groups"

# CHOICE OF SPARES
# A group stands at its tie cell, and a gate at the centroid of its
# registers; distances are Manhattan. The decoders take their spares first:
# the gate and free spare whose group stands closest are paired, then the
# next closest, and within a group the preferred cell goes first, then by
# name.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc anchor { registers } {
  set x 0.0
  set y 0.0
  foreach name $registers {
    lassign [centre [register $name]] rx ry
    set x [expr {$x + $rx / [llength $registers]}]
    set y [expr {$y + $ry / [llength $registers]}]
  }
  return [list $x $y]
}

set group_place [dict create]
dict for {group net} $tie {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      dict set group_place $group [centre [$pin getInst]]
    }
  }
}
proc distance { group place } {
  global group_place
  lassign [dict get $group_place $group] gx gy
  lassign $place x y
  return [expr {abs($gx - $x) + abs($gy - $y)}]
}

proc rank { function cell } {
  global kinds
  return [lsearch -exact [dict keys [dict get $kinds $function]] $cell]
}

# The free spare of the group that serves the function best, or nothing.
proc best { group function } {
  global spares taken
  set found {}
  foreach entry $spares {
    lassign $entry inst spare_group cell
    if { $spare_group ne $group || [dict exists $taken [$inst getName]] || [rank $function $cell] < 0 } {
      continue
    }
    if { $found eq "" || [rank $function $cell] < [rank $function [lindex $found 2]] } {
      set found $entry
    }
  }
  return $found
}

set chosen [dict create]
set taken [dict create]
proc take { output entry place } {
  global chosen taken
  dict set chosen $output [list $entry [expr {[distance [lindex $entry 1] $place] / 1000.0}]]
  dict set taken [[lindex $entry 0] getName] $output
}

# decoders
set pairs {}
foreach gate $gates {
  lassign $gate output function inputs registers
  set place [anchor $registers]
  foreach entry $spares {
    lassign $entry inst group cell
    set rank [rank $function $cell]
    if { $rank >= 0 } {
      lappend pairs [list [format %012.0f [distance $group $place]] $rank [$inst getName] $output $entry $place]
    }
  }
}
foreach pair [lsort -index 0 [lsort -integer -index 1 [lsort -index 2 $pairs]]] {
  lassign $pair key rank name output entry place
  if { ![dict exists $chosen $output] && ![dict exists $taken $name] } {
    take $output $entry $place
  }
}

# The decoders' places are then improved: a gate moves to a free spare, or
# trades spares with another gate of the decoders, while that shortens the
# decoders' wire, the sum of the half perimeters of their nets.
proc decoder_wire { } {
  global gates chosen block
  set pins [dict create]
  foreach gate $gates {
    lassign $gate output function inputs
    set here [centre [lindex [dict get $chosen $output] 0 0]]
    dict lappend pins $output $here
    foreach input $inputs {
      dict lappend pins $input $here
    }
  }
  set total 0
  dict for {name places} $pins {
    if { [dict exists $chosen $name] } {
      lappend places [centre [lindex [dict get $chosen $name] 0 0]]
    } else {
      foreach pin [[$block findNet $name] getITerms] {
        if { [$pin isOutputSignal] } {
          lappend places [centre [$pin getInst]]
        }
      }
    }
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $total
}

proc place_gate { output entry } {
  global chosen taken gates
  set old [[lindex [dict get $chosen $output] 0 0] getName]
  if { [dict exists $taken $old] && [dict get $taken $old] eq $output } {
    dict unset taken $old
  }
  set registers [lindex [lsearch -exact -index 0 -inline $gates $output] 3]
  take $output $entry [anchor $registers]
}

set wire [decoder_wire]
set improved 1
while { $improved } {
  set improved 0
  foreach gate $gates {
    lassign $gate output function
    set current [lindex [dict get $chosen $output] 0]
    foreach entry $spares {
      lassign $entry inst group cell
      if { [rank $function $cell] < 0 || $inst eq [lindex $current 0] } {
        continue
      }
      set other [expr {[dict exists $taken [$inst getName]] ? [dict get $taken [$inst getName]] : ""}]
      if { $other ne "" } {
        set other_gate [lsearch -exact -index 0 -inline $gates $other]
        if { $other_gate eq "" || [rank [lindex $other_gate 1] [lindex $current 2]] < 0 } {
          continue
        }
      }
      place_gate $output $entry
      if { $other ne "" } {
        place_gate $other $current
      }
      set trial [decoder_wire]
      if { $trial < $wire - 1 } {
        set wire $trial
        set current $entry
        set improved 1
      } else {
        place_gate $output $current
        if { $other ne "" } {
          place_gate $other $entry
        }
      }
    }
  }
}
puts [format "METAL decoders' wire %.1f um" [expr {$wire / 1000.0}]]

# The registers' inputs follow, those that take a select first, to keep the
# select's net short. Each takes one XOR or its two cells in the closest
# group within METAL_REACH (um) of its register. Both the register's old
# driver and the spare drive that distance, and longer wires from these x1
# cells break the slew limit at SS.
set reach [expr {1000 * $::env(METAL_REACH)}]
set options {}
foreach bit $bits {
  set place [anchor [list [lindex $bit 3]]]
  set order [expr {[lindex $bit 2] eq "tie"}]
  dict for {group where} $group_place {
    set key [format %012.0f [distance $group $place]]
    if { [distance $group $place] <= $reach } {
      lappend options [list $order $key 0 $group $bit $place]
      lappend options [list $order $key 1 $group $bit $place]
    }
  }
}
set drives [dict create]
foreach option [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 [lsort -index 3 $options]]]] {
  lassign $option order key form group bit place
  lassign $bit output function select register label
  if { [dict exists $drives $output] } {
    continue
  }
  if { $form == 0 } {
    set xor [best $group xor]
    if { $xor eq "" } {
      continue
    }
    lappend gates [list $output xor [list d:$register $select] [list $register] $label]
    take $output $xor $place
  } else {
    set nor [best $group nor]
    if { $nor eq "" } {
      continue
    }
    dict set taken [[lindex $nor 0] getName] $output
    set inverter [best $group inv]
    dict unset taken [[lindex $nor 0] getName]
    if { $inverter eq "" } {
      continue
    }
    if { $function eq "or" } {
      lappend gates [list ${output}_inverted nor [list d:$register $select] [list $register] $label]
      lappend gates [list $output inv [list ${output}_inverted] [list $register] $label]
      take ${output}_inverted $nor $place
      take $output $inverter $place
    } else {
      lappend gates [list ${output}_inverted inv [list d:$register] [list $register] $label]
      lappend gates [list $output nor [list ${output}_inverted $select] [list $register] $label]
      take ${output}_inverted $inverter $place
      take $output $nor $place
    }
  }
  dict set drives $output $register
}

# A group that serves registers from beyond METAL_BUFFER_FROM (um) drives
# the farthest of them through its own buffer, the strongest cell of a group,
# as the x1 cells reach the slew limit at SS on such a return.
set far [dict create]
dict for {output register} $drives {
  lassign [dict get $chosen $output] entry distance
  set group [lindex $entry 1]
  if { $distance <= $::env(METAL_BUFFER_FROM) } {
    continue
  }
  if { [dict exists $far $group] } {
    lassign [dict get $far $group] farthest name
    if { $distance < $farthest || ($distance == $farthest && [string compare $output $name] < 0) } {
      continue
    }
  }
  dict set far $group [list $distance $output]
}
dict for {group farthest} $far {
  set output [lindex $farthest 1]
  set buffer [best $group buf]
  if { $buffer eq "" } {
    continue
  }
  set index [lsearch -exact -index 0 $gates $output]
  lset gates $index 0 ${output}_unbuffered
  dict set chosen ${output}_unbuffered [dict get $chosen $output]
  dict unset chosen $output
  lappend gates [list $output buf [list ${output}_unbuffered] {*}[lrange [lindex $gates $index] 3 end]]
  take $output $buffer [anchor [lindex $gates $index 3]]
}

foreach gate $gates {
  if { ![dict exists $chosen [lindex $gate 0]] } {
    fail "no free spare can serve [lindex $gate 0] ([lindex $gate 1])"
  }
}
foreach bit $bits {
  if { ![dict exists $drives [lindex $bit 0]] } {
    fail "no free spare within $::env(METAL_REACH) um of [lindex $bit 3]"
  }
}

# CONNECTIONS
# Spares, and nets that may be, are dont_touch: the mark is taken off for the
# change and put back. Every net that gains or loses a pin is a net of the fix.
set changed [dict create]
proc reconnect { pin net } {
  global changed
  set old [$pin getNet]
  set marked {}
  foreach object [list [$pin getInst] $old $net] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if { $old ne "NULL" } {
    $pin disconnect
    dict set changed [$old getName] $old
  }
  if { $net ne "NULL" } {
    $pin connect $net
    dict set changed [$net getName] $net
  }
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

set old_inputs [dict create]
dict for {output name} $drives {
  set net [[[register $name] findITerm D] getNet]
  if { $net eq "NULL" } {
    fail "register $name has no D net"
  }
  dict set old_inputs $name $net
}
foreach gate $gates {
  set output [lindex $gate 0]
  if { [$block findNet $output] ne "NULL" } {
    fail "net $output is already in the database"
  }
  set net [odb::dbNet_create $block $output]
  $net setSigType SIGNAL
  dict set changed $output $net
}

set rows {}
foreach gate $gates {
  lassign $gate output function inputs registers label
  lassign [dict get $chosen $output] entry distance
  lassign $entry inst group cell
  set pins [dict get [dict get $kinds $function] $cell]
  foreach input $inputs group_pins $pins {
    if { $input eq "tie" } {
      continue
    }
    if { [string match d:* $input] } {
      set net [dict get $old_inputs [string range $input 2 end]]
    } else {
      set net [$block findNet $input]
    }
    foreach name $group_pins {
      reconnect [$inst findITerm $name] $net
    }
  }
  reconnect [$inst findITerm Y] [$block findNet $output]
  lassign [centre $inst] x y
  lappend rows [list $output $function [$inst getName] $cell [format %.3f [expr {$x / 1000.0}]] \
    [format %.3f [expr {$y / 1000.0}]] [format %.1f $distance] $label]
}
dict for {output name} $drives {
  reconnect [[register $name] findITerm D] [$block findNet $output]
}

# WIRES OF THE CHANGED NETS
# They are routed again in a session of their own.
dict for {name net} $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# RESULTS
set file [open $out/nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
set file [open $out/dont_touch.txt w]
puts $file [join [lsort $dont_touch] \n]
close $file
set file [open $out/spares.tsv w]
puts $file [join {net function spare cell x_um y_um distance_um serves} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
set used_groups [lsort -unique [lmap row $rows { regsub {_[a-z0-9]+$} [lindex $row 2] {} }]]
puts "METAL spares [llength $rows] in [llength $used_groups] groups, nets changed [dict size $changed]"
write_db $out/patched.odb
write_def $out/patched.def
