# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Cells and macros, with the wires of M5 and above; the supply grid and the lower layers' wires
# would only grey the picture at this size. The viewer draws the picture, so the view runs in it.
proc draw {} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE_PNG)]
}
gui::show draw false
