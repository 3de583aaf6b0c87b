# SCAN FLOP SWAP
# Each plain flop becomes its scan twin with SE on scan_en and SI on its own
# D net, so the function is unchanged until the chains are stitched. Flops
# with an asynchronous reset (the reset synchronizers) have no twin and stay
# off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFF[HL]Qx} $master] } {
    utl::error FLW 930 "[$inst getName] is a $master, which has no scan twin"
  }
  # A falling-edge flop would need its own place in the chain order.
  if { [regexp {^DFFLQN} $master] } {
    utl::error FLW 933 "[$inst getName] is a falling-edge flop"
  }
  if { ![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size library] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_$library]
  if { $scan_master eq "NULL" } {
    utl::error FLW 931 "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
utl::info FLW 932 "swapped $swapped flops for scan flops"
