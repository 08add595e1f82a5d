# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw macros, pins and the cell density, without supply wires or tracks
set view {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
append view "save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)"
gui::show $view false
