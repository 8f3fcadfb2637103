set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

# supply wiring hidden, so that the cells show
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(IMAGE_PNG)
