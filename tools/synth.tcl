# Synthesis of imc

set out $::env(SYNTH_OUT)
set taps [expr {[info exists ::env(TAPS)] ? $::env(TAPS) : 4}]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
file mkdir $out
set_thread_count $threads

# Read the slow corner, kit cells first, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
    read_liberty $lib_dir/$macro.lib
}

# Bar what the layout replaces or cannot scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}

# Keep registers as written so that every flop pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the RTL
read_rtl -top imc -parameter TAPS=$taps $::env(SYNTH_RTL)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock muxes and clock gates, even where an enable is constant
set_dont_touch [get_cells {*_clock_mux.u_ao22 *_clock_mux.u_inv *.u_icg}]

# Buffer wide nets here rather than leave them to layout, so that the per-clock timing below means something
set_layout_estimate -figures {hand_over 0 pin_trees 8}
set_max_fanout 24 [current_design]

# Build
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}]
set stages [expr {[info exists ::env(SYNTH_STAGES)] ? $::env(SYNTH_STAGES) : ""}]
# Another draw of the same netlist, where a build names one; the default draw is 0
set draw {}
if {[info exists ::env(SYNTH_SEED)] && $::env(SYNTH_SEED) ne ""} {
    set draw [list -seed $::env(SYNTH_SEED)]
}
if {$stages ne ""} {
    synthesize -effort $effort -stages $stages {*}$draw
} else {
    synthesize -effort $effort {*}$draw
}

# Write the netlist and reports
write_netlist $out/imc.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_self_check > $out/self_check.txt
report_estimate -path_count 4 > $out/estimate.txt

# Report the worst setup slack at the registers of each clock (ideal clocks, wires by fan-out)
set timing [open $out/timing.txt w]
puts $timing "clock       endpoints  worst_setup_ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst 1e30
    set count 0
    foreach pin [all_registers -clock $name -data_pins] {
        set slack [get_property $pin slack_max]
        if {$slack < 1e29} { incr count; if {$slack < $worst} { set worst $slack } }
    }
    puts $timing [format "%-10s %9d  %s" $name $count [expr {$count ? [format %.1f $worst] : "none"}]]
}
puts $timing [format "%-10s %9s  %.1f" all - [worst_slack -max]]
close $timing
report_checks -path_count 20 -format end > $out/worst_paths.txt
report_checks > $out/worst_path.txt
