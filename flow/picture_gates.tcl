# Placement picture with the SRAM clock gates

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
}
read_def $::env(DEF)

# Mark the SRAM clock gates, their leaf buffers and their enable registers
proc draw {} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name u_sram_gate_* -highlight 0
  select -type Inst -name clk_macro_u_sram_gate_* -highlight 0
  select -type Inst -name {u_scheduler.en_*_*clk*} -highlight 1
  select -type Inst -name {u_in_writer.en_*} -highlight 1
  select -type Inst -name {u_out_reader.en_*} -highlight 1
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}
gui::show draw false
