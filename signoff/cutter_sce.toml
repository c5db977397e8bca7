include = "signoff/cutter_sce.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the locked limits leave out: clocks, resets and scan
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The site word is {8'b0, z, y, x} (interface, site stream): its top byte is zero padding that the core ignores.
[[allow]]
what = "unread_input"
names = ["site_tdata[24]", "site_tdata[25]", "site_tdata[26]", "site_tdata[27]", "site_tdata[28]", "site_tdata[29]", "site_tdata[30]", "site_tdata[31]"]
reason = "the site word's top byte is zero padding by the interface, and the core reads only x, y and z"

# At three array columns an output beat carries three channels in bytes 0 to 2, and byte 3 is zero (interface,
# "Output beat at three columns").
[[allow]]
what = "constant_output"
names = ["out_tdata[24]", "out_tdata[25]", "out_tdata[26]", "out_tdata[27]", "out_tdata[28]", "out_tdata[29]", "out_tdata[30]", "out_tdata[31]"]
reason = "at three array columns an output beat holds three channels in bytes 0 to 2, and the interface gives byte 3 as zero"

# Scan is stitched after placement; the RTL has the ports with its outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

# Power of the full-load window of the sustained test, from the first site beat to the last output beat
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_start_request", "u_ring.ring_reset_ack", "u_cdc.start_ack", "u_cdc.reset_report", "u_cdc.busy_delayed", "u_cdc.done", "u_cdc.errors"]
reason = "four-phase start and reset-seen handshakes, and the status flags, each through a two-stage cutter_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_layer_sites", "u_ring.ring_layer_groups", "u_ring.ring_layer_relu"]
to = ["u_cdc.core_layer_sites", "u_cdc.core_layer_groups", "u_cdc.core_layer_relu"]
reason = "the ring holds the layer shape stable while it requests a start, and the core copies it through a clock gate enabled by the synchronized request"

# Hand-off views, committed in views/ and built by make handoff
[[rebuilt]]
committed = "views/cutter_sce.lef"
built = "build/handoff/cutter_sce.lef"

[[rebuilt]]
committed = "views/cutter_sce_*.lib"
built = "build/handoff/cutter_sce_*.lib"

[[rebuilt]]
committed = "views/cutter_sce_*.sdc"
built = "build/handoff/cutter_sce_*.sdc"

[[rebuilt]]
committed = "views/cutter_sce_scan.txt"
built = "build/handoff/cutter_sce_scan.txt"
