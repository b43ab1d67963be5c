# Layout picture from a DEF

source [file join [file dirname [info script]] settings.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Leave out the power grid, names and blockages, so the macros, cells and pins show
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Blockages/Placement false} \
  [file normalize $::env(IMAGE_PNG)]
