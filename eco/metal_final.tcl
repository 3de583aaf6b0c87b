set out $::env(METAL_OUT)

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# DONT_TOUCH MARKS
# DEF has no dont_touch, so the start database's marks are set again.
set file [open $::env(METAL_DONT_TOUCH)]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts "METAL dont_touch instance $name is not in [file tail $::env(METAL_DEF)]"
    exit 1
  }
  $inst setDoNotTouch 1
}
close $file

write_db $out/6_final.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v
