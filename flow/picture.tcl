# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {1024x16 1024x32 1024x64 512x16 512x32} {
  set name RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  if {[file exists $platform/lef/$name]} {
    read_lef $platform/lef/$name
  } else {
    read_lef $kit/sg13g2_sram/lef/$name
  }
}

# PICTURE
# Without a display the viewer's layer controls are not available, so the picture shows its default layers.
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
