# Picture of a placed or routed layout

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
    fakeram_256x128 fakeram7_256x32 fakeram7_64x28} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF_FILE)

# Cells show only in the detailed view, and the M7 bands would cover them
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Blockages/Routing false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
