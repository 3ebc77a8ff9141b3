# Layout picture of a placed stage

# Read the views that the DEF names
set kit $::env(KIT)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef [glob $kit/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach lef [concat $kit/lef/fakeram7_64x28.lef $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros, pins and blockages, without the supply nets
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PNG)
puts "picture written to $::env(PNG)"
