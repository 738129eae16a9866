set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, without the supply grid or the blockages, whose hatching hides the partitions
set options {}
foreach {control value} {
  Layers/* false Instances/* true Blockages/* false Misc/Instances/Names false Misc/Instances/Pins false
} {
  lappend options -display_option [list $control $value]
}

# Cells are drawn only where they span a few pixels, so the picture is drawn 2400 pixels across and
# scaled down afterwards.
save_image {*}$options -width 2400 $::env(PICTURE_PNG)
