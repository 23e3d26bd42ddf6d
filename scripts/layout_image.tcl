# ============================================================================
# layout_image.tcl : picture of the final layout
# ============================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms sky130hd]
set view_dir     $::env(VIEW_DIR)
set def_file     $::env(IMAGE_DEF)
set image_file   $::env(IMAGE_FILE)

read_lef [file join $platform_dir lef sky130_fd_sc_hd.tlef]
read_lef [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef [file join $view_dir $master.lef]
}
read_def $def_file

# Routing and cells, without the supply grid, which would hide the rest
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $image_file
