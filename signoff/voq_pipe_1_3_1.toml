# Pipe partition sign-off, release 1.3.1
include = "signoff/voq_pipe.limits.toml"
design = "designs/voq_pipe_1_3_1.json"

# The changed layout, and the synthesis of the patched RTL for equivalence
[files]
synth = "build/release_1.3.1/synth/pipe/1_synth.v"
def = "build/release_1.3.1/pipe/final.def"
gds = "build/release_1.3.1/pipe/final.gds"

# The change is made in metal and vias on release 1.3's finished layout, the
# base layers: every cell stands where it stood, and the layers listed, which
# the change does not use, keep every shape
[frozen]
start = "build/pipe/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3.1 changes the function in metal and vias only, on release 1.3's spare cells"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/release_1.3.1/src/sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/release_1.3.1/src/sim/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["flow/pipe/voq_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pipe/voq_pipe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Partition budgets, from the top's budgets and the floorplan
[[timing.port]]
name = ["enq_valid", "enq_data*", "deq_valid", "deq_data*"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["enq_ready", "deq_ready"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["adm_valid", "adm_data*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["adm_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["evt_ready", "pool_full*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["evt_valid", "evt_data*", "pool_valid", "pool_id*", "pool_delta*"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["prof_wen", "prof_waddr*", "prof_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["prof_busy"]
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Power over the virus run's steady state
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Reserved descriptor bits
[[allow]]
what = "unread_input"
names = [
  "enq_data[49]", "enq_data[50]", "enq_data[51]", "enq_data[52]", "enq_data[53]", "enq_data[54]",
  "enq_data[55]", "enq_data[56]", "enq_data[57]", "enq_data[58]", "enq_data[59]", "enq_data[60]",
  "enq_data[61]", "enq_data[62]", "enq_data[63]", "deq_data[49]", "deq_data[50]", "deq_data[51]",
  "deq_data[52]", "deq_data[53]", "deq_data[54]", "deq_data[55]", "deq_data[56]", "deq_data[57]",
  "deq_data[58]", "deq_data[59]", "deq_data[60]", "deq_data[61]", "deq_data[62]", "deq_data[63]",
]
reason = "descriptor bits 63:49 are reserved and ignored, as the interface document states"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.rst_n_out"]
reason = "the raw core reset reaches only its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.meta", "u_fabric_reset.rst_n_out"]
reason = "the raw fabric reset reaches only its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_profile_write.grant", "u_profile_write.request"]
reason = "four-phase profile commit handshake between the fabric and core clocks"

[[crossing]]
scheme = "qualified"
from = ["u_profile_write.held_data", "u_profile_write.held_row"]
to = ["u_wred.profile_e3"]
reason = "the held profile and row are stable from before the request until after the bypass drops, and the core samples them only while the synchronized request holds the bypass on"

# The patched testbench must fail on release 1.3's routed netlist
[[fault]]
name = "release_1_3_layout"
build = "cp build/pipe/final.def build/release_1.3.1/pipe/final.def"
needs = ["build/pipe/final.def"]
fails = "gatesim"
