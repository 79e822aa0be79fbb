include = ["signoff/imc.limits.toml", "signoff/power_sources.toml"]
name = "imc_eco1"
design = "eco/design.json"

# The build folders; a run on a saved copy of a build names its own with -D
[vars]
synth_dir = "build/eco1/synth"
pnr_dir = "build/eco1/pnr"

[files]
synth = "$synth_dir/imc.v"
def = "$pnr_dir/final.def"
gds = "$pnr_dir/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["build/eco1/src/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["build/eco1/src/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib" }
model = ["build/eco1/src/macros/fakeram_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_in_writer.frame_gray*", "u_scheduler.retire_gray*"]
reason = "24-bit Gray pointers: the frame count into the core and the retire pointer into the reader"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_writer.frame_err_tgl*", "u_out_reader.late_tgl*", "u_ring_node.req_tgl*", "u_config.ack_tgl*"]
reason = "event and handshake toggles: framing and late events into the core, the ring request into the core and its response back"

[[crossing]]
scheme = "synchroniser"
from = ["u_scheduler.core_flag*", "u_dfe_reset.flag*", "u_ring_reset.flag*"]
reason = "each domain's not-running flag: the core's (its reset flag or its restart, up for at least 16 core_clk cycles) into the reader, the sample clock domain's and the ring's into the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_op*", "u_ring_node.req_addr*", "u_ring_node.req_data*", "u_ring_node.stage_*", "u_config.ack_code*", "u_config.ack_data*"]
reason = "ring request, staged coefficients and response data, held while their toggle is outstanding and read only after the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dfe_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins change at any time; each drives only its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
modes = ["func"]
reason = "test controls, held low in functional operation"

# Power: the bump feed points are in signoff/power_sources.toml, generated from the routed DEF
