source flow/$::env(LEVEL)/setup.tcl

kit_read_lefs
read_def $build/$::env(PICTURE_FROM).def

save_image -resolution 0.15 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M5 false} \
  -display_option {Misc/Instances/Names false} \
  $build/$level.png
