# Top-level sign-off
include = ["signoff/voq_engine.limits.toml", "flow/top/bumps.toml"]
design = "designs/voq_engine.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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
