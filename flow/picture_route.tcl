# Routed layout picture

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
}
read_def $::env(DEF)

# Draw the signal and clock wires over the cells, with the M8 and M9 supply mesh and the fill hidden
proc draw {} {
  foreach layer {M8 M9 V8 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}
gui::show draw false
