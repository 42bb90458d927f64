# Picture of a saved stage of the top from its DEF: PICTURE_DEF and PICTURE_PNG in the environment.
# The supply nets and the layers above the tiles are hidden, so that the cells of the spine show.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef build/srt_tile/views/srt_tile.lef
read_def $::env(PICTURE_DEF)

save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
