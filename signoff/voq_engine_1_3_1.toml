# Top-level sign-off, release 1.3.1
include = "signoff/voq_engine.limits.toml"
design = "designs/voq_engine_1_3_1.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/release_1.3.1/src/sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/release_1.3.1/src/sim/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
