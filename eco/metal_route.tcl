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
