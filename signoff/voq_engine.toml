# Top-level sign-off
include = ["signoff/voq_engine.limits.toml", "flow/top/bumps.toml"]
design = "designs/voq_engine.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# The change list under eco/ works on the finished layout: it may add, remove
# or resize buffers and nothing else
[frozen]
start = "build/top/11_finish.def"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
reason = "the engineering change stage after the finished layout"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "voq_pipe"
lef = "build/pipe/views/voq_pipe.lef"
gds = "build/pipe/final.gds"
lib = { slow = "build/pipe/views/voq_pipe_SS.lib", typical = "build/pipe/views/voq_pipe_TT.lib", fast = "build/pipe/views/voq_pipe_FF.lib" }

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

# The fabric reset is the AHB-Lite reset: its release is timed like an AHB input
[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.50]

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
reason = "the raw fabric reset clears the AHB address-phase flag directly, so that a transfer in the first cycle after the release is taken; the reset is the AHB-Lite reset, released within the AHB input budget after a fabric_clk edge, and its release is timed as recovery and removal at the flag against fabric_clk (port entry below); its assertion is asynchronous"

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
reason = "the pool level snapshot has no reset: it is loaded before the acknowledge rises and kept until the next load, across a core reset too, and the fabric side reads it only once the synchronized acknowledge is seen; the assertion level_data_held checks that it holds for the two fabric edges before the read takes it"
