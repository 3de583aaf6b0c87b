read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Clock nets, clock tree cells and macros only.
save_image -resolution 0.2 \
  -display_option {Nets/* false} \
  -display_option {Nets/Clock true} \
  -display_option {Instances/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Macro true} \
  -display_option {{Instances/StdCells/Clock tree/*} true} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
