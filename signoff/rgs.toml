include = "signoff/rgs.limits.toml"
name = "rgs-$variant"
design = "designs/rgs.json"

[vars]
variant = "base"

[files]
synth = "build/rgs/synth.v"
odb = "build/rgs/final.odb"
gds = "build/rgs/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rgs_func.sdc", "constraints/rgs_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgs_shift.sdc", "constraints/rgs_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rgs_capture.sdc", "constraints/rgs_scan.sdc"]

# Scan ports carry no data in functional mode and get the histogram ports' 3.0 ns there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"
