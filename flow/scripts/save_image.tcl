# Level picture

# Read the layers, cells and memories
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Read the slice abstract at the top
if {[info exists ::env(SLICE_VIEW_DIR)]} {
  read_lef $::env(SLICE_VIEW_DIR)/swc_slice.lef
}

# Read the placed or routed level
read_def $::env(LEVEL_DEF)

# Mark the spare cells, which only the viewer's selection can do
set spares [select -type Inst -name spare_* -highlight 0]
puts "image: $spares spare cells marked"

# Save the die with the power grid hidden, since its straps would cover the placement
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {$edge / double([$block getDbUnitsPerMicron])}
}]
save_image -width $::env(IMAGE_WIDTH) -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
exit
