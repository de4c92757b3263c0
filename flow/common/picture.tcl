source flow/$::env(LEVEL)/setup.tcl

kit_read_lefs
read_def $build/$::env(PICTURE_FROM).def

# Picture about 800 pixels wide
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / 800.0}]

save_image -resolution $resolution \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M5 false} \
  -display_option {Misc/Instances/Names false} \
  $build/$level.png
