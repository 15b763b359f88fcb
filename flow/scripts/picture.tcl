# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
read_lef $platform/fakeram_256x128.lef
if {[info exists ::env(PICTURE_BLOCK_LEF)]} {
  read_lef $::env(PICTURE_BLOCK_LEF)
}

# PICTURE
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
