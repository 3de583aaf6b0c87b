set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN CHAINS
# Flops are ordered along a serpentine of horizontal bands and cut into
# chains whose lengths differ by at most one.
set chain_count 8
set band_height [expr { 12 * $dbu }]
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr { $y / $band_height }]
  set key [expr { $band % 2 ? -$x : $x }]
  lappend flops [list $inst [expr { -$band }] $key]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 942 "only $total scan flops"
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    utl::error FLW 943 "scan ports of chain $chain are missing"
  }
  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  for {set i 0} {$i < $length} {incr i} {
    set inst [lindex $flops [expr { $start + $i }] 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $block $inst]
  }

  # The output port leaves its tie cell for the last flop of the chain.
  set old_net [$scan_out getNet]
  if { $old_net ne "NULL" } {
    $scan_out disconnect
    set sinks 0
    foreach iterm [$old_net getITerms] {
      if { [$iterm getIoType] ne "OUTPUT" } {
        incr sinks
      }
    }
    if { $sinks == 0 } {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if { [string match "TIE*" [[$driver getMaster] getName]] } {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous
  utl::info FLW 944 "scan chain $chain: $length flops"
  incr start $length
}
