# Layout picture

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
}
read_def $::env(DEF)

# Draw with wires and grid hidden, so that cells, macros and blockages stay visible
proc draw {} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} { continue }
    gui::set_display_controls "Layers/[$layer getName]" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/Placement" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}
gui::show draw false
