# picture of a placed DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { R L SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories { fakeram_256x128 fakeregfile_64x64 }
if { [info exists ::env(IMAGE_MEMORIES)] } {
  set memories $::env(IMAGE_MEMORIES)
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(FLOW_DEF)

set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Welltap} false} \
  $::env(FLOW_IMAGE)
