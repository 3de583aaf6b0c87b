set out $::env(METAL_OUT)

# SCRATCH DESIGN
# Read from the DEF, as the router crashes on held nets of a database read
# from its .odb.
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# NETS OF THE FIX
set routed [dict create]
set file [open $::env(METAL_NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    puts "METAL net $name of the fix is not in [file tail $::env(METAL_DEF)]"
    exit 1
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed $name $net
}
close $file

# HELD NETS
# The router moves neighbouring wires of any regular net, whatever their wire
# type, so every other net becomes special here and its wires special wiring.
# This session is a scratch copy: only the fix's nets leave it.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $routed [$net getName]] } {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while { [$walker next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "METAL held $held nets with $shapes shapes as special wiring, routing [dict size $routed] nets"

# GUARDED NETS
# Where METAL_GUARD_NETS lists nets, such as the clock nets of port
# registers, the free tracks beside their wires on METAL_GUARD_LAYERS within
# METAL_GUARD_BOX (DEF units) are blocked, so that no new wire runs alongside
# and loads them. A blockage stops short of every other wire on its track
# and the tracks beside it.
if { [info exists ::env(METAL_GUARD_NETS)] } {
  lassign $::env(METAL_GUARD_BOX) box_x0 box_y0 box_x1 box_y1
  set layers $::env(METAL_GUARD_LAYERS)
  set held_shapes [dict create]
  set guard_shapes {}
  set file [open $::env(METAL_GUARD_NETS)]
  set guard_names [split [string trim [read $file]] \n]
  close $file
  foreach net [$block getNets] {
    set guarded [expr { [lsearch -exact $guard_names [$net getName]] >= 0 && ![dict exists $routed [$net getName]] }]
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if { [$box xMax] < $box_x0 || [$box xMin] > $box_x1 || [$box yMax] < $box_y0 || [$box yMin] > $box_y1 } {
          continue
        }
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } {
            set via [$box getBlockVia]
          }
          set layers_here [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers_here [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers_here {
          if { [lsearch -exact $layers $layer] < 0 } {
            continue
          }
          dict lappend held_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
          if { $guarded && ![$box isVia] } {
            lappend guard_shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
          }
        }
      }
    }
  }
  set tech [[ord::get_db] getTech]
  set guards 0
  foreach guard $guard_shapes {
    lassign $guard layer_name x0 y0 x1 y1 owner
    set layer [$tech findLayer $layer_name]
    set pitch [$layer getPitch]
    set spacing [$layer getSpacing]
    set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
    foreach side {-1 1} {
      # the strip on the neighbouring track, as (along0 along1) at (across0 across1)
      if { $horizontal } {
        set across0 [expr { $y0 + $side * $pitch }]
        set across1 [expr { $y1 + $side * $pitch }]
        set free [list [list $x0 $x1]]
      } else {
        set across0 [expr { $x0 + $side * $pitch }]
        set across1 [expr { $x1 + $side * $pitch }]
        set free [list [list $y0 $y1]]
      }
      foreach other [dict get $held_shapes $layer_name] {
        lassign $other ox0 oy0 ox1 oy1 other_owner
        if { [list $ox0 $oy0 $ox1 $oy1] eq [list $x0 $y0 $x1 $y1] } {
          continue
        }
        if { $horizontal } {
          lassign [list $oy0 $oy1 $ox0 $ox1] cross0 cross1 along0 along1
        } else {
          lassign [list $ox0 $ox1 $oy0 $oy1] cross0 cross1 along0 along1
        }
        if { $cross1 + $pitch <= $across0 || $cross0 - $pitch >= $across1 } {
          continue
        }
        set cut0 [expr { $along0 - 3 * $spacing }]
        set cut1 [expr { $along1 + 3 * $spacing }]
        set kept {}
        foreach piece $free {
          lassign $piece p0 p1
          if { $cut1 <= $p0 || $cut0 >= $p1 } {
            lappend kept $piece
            continue
          }
          if { $cut0 > $p0 } {
            lappend kept [list $p0 $cut0]
          }
          if { $cut1 < $p1 } {
            lappend kept [list $cut1 $p1]
          }
        }
        set free $kept
      }
      foreach piece $free {
        lassign $piece p0 p1
        if { $p1 - $p0 < 2 * $pitch } {
          continue
        }
        if { $horizontal } {
          odb::dbObstruction_create $block $layer $p0 $across0 $p1 $across1
        } else {
          odb::dbObstruction_create $block $layer $across0 $p0 $across1 $p1
        }
        incr guards
      }
    }
  }
  puts "METAL guarded [llength $guard_shapes] wire pieces of [llength $guard_names] listed nets with $guards blockages"
}

# ROUTING
set start [clock milliseconds]
source $::env(METAL_FLOW_DIR)/fastroute.tcl
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "METAL routing %.1f s" $seconds]

# CHECKS
# Any violation left by the router, and any net of the fix without wires,
# stops the fix.
if { ![file exists $out/route_drc.rpt] } {
  puts "METAL the router wrote no violation report"
  exit 1
}
set report [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set unrouted {}
dict for {name net} $routed {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    lappend unrouted $name
  }
}
puts "METAL violations $violations, unrouted [llength $unrouted] [join $unrouted]"
if { $violations > 0 || [llength $unrouted] > 0 } {
  exit 1
}

write_def $out/route.def
