# Top-level sign-off, release 1.3.1
include = ["signoff/voq_engine.limits.toml", "flow/top/bumps.toml"]
design = "designs/voq_engine_1_3_1.json"

# The changed layout, and the synthesis of the patched RTL for equivalence
[files]
synth = "build/release_1.3.1/synth/top/1_synth.v"
def = "build/release_1.3.1/top/final.def"
gds = "build/release_1.3.1/top/final.gds"

# The change is made in metal and vias on release 1.3's finished layout, the
# base layers: every cell stands where it stood, and the layers listed, which
# the change does not use, keep every shape
[frozen]
start = "build/top/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3.1 changes the function in metal and vias only, on release 1.3's spare cells"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/release_1.3.1/src/sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/release_1.3.1/src/sim/fakeregfile_32x46.v"]

[[macro]]
name = "voq_pipe"
lef = "build/release_1.3.1/pipe/views/voq_pipe.lef"
gds = "build/release_1.3.1/pipe/final.gds"
lib = { slow = "build/release_1.3.1/pipe/views/voq_pipe_SS.lib", typical = "build/release_1.3.1/pipe/views/voq_pipe_TT.lib", fast = "build/release_1.3.1/pipe/views/voq_pipe_FF.lib" }
report = "build/release_1.3.1/signoff/voq_pipe/report.json"

# Power over the virus run's steady state
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[mode]]
name = "func"
sdc = ["flow/top/voq_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/voq_engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# The bump source points are generated from the power grid
[[rebuilt]]
committed = "flow/top/bumps.toml"
built = "build/top/bumps.toml"

# AHB-Lite bits that the register window ignores
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
  "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
  "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
  "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]",
]
reason = "the block decodes only ahb_haddr[11:0] of the 4 KB window that ahb_hsel selects, and treats SEQ like NONSEQ and BUSY like IDLE, so ahb_htrans[0] is not needed, as the interface document states"

# Reserved bits of the flow-status cell
[[allow]]
what = "constant_output"
names = [
  "fs_data[244]", "fs_data[245]", "fs_data[246]", "fs_data[247]", "fs_data[248]", "fs_data[249]",
  "fs_data[250]", "fs_data[251]", "fs_data[252]", "fs_data[253]", "fs_data[254]", "fs_data[255]",
]
reason = "bits 255:244 of a flow-status cell are reserved and always 0, as the interface document states"

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_ahb_regs.address_valid_q"]
reason = "the AHB address-phase flag is cleared asynchronously by the raw fabric reset and set only by a bus transfer on fabric_clk, so its release can't meet a set; the bench checks an access in the first cycle after the reset ends"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.rst_n_out", "u_cfg_bridge.u_core_reset_fabric.meta", "u_cfg_bridge.u_core_reset_fabric.rst_n_out"]
reason = "the raw core reset reaches only its reset synchronizers, one in each clock"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.meta", "u_fabric_reset.rst_n_out", "u_cfg_bridge.u_fabric_reset_core.meta", "u_cfg_bridge.u_fabric_reset_core.rst_n_out"]
reason = "the raw fabric reset reaches only its reset synchronizers, one in each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_q", "u_cfg_bridge.ack_q", "u_cfg_bridge.core_ready_q"]
reason = "four-phase request and acknowledge of the configuration bridge, and the level that tells the fabric side that the core side is ready"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_data_q", "u_cfg_bridge.held_index_q", "u_cfg_bridge.held_kind_q"]
reason = "the held register value, index and kind are loaded before the request rises and kept until the acknowledge returns, and the core side takes them only in the cycle that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_pool_counters.snapshot_q"]
to = ["u_ahb_regs.hrdata_q"]
reason = "the pool level snapshot is loaded before the acknowledge rises and kept until the next request, and the fabric side reads it only once the synchronized acknowledge is seen"

# The patched testbench must fail on release 1.3's routed netlist
[[fault]]
name = "release_1_3_layout"
build = "cp build/top/final.def build/release_1.3.1/top/final.def"
needs = ["build/top/final.def"]
fails = "gatesim"
