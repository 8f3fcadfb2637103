include = "signoff/kf_partition.limits.toml"
design = "designs/kf_partition.json"

[files]
synth = "build/kf_partition/synth.v"
def = "build/kf_partition/final.def"
gds = "build/kf_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/kf_partition.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/kf_partition.scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kf_partition.mbist.sdc"]

# port budgets, derived from the top's paths in the constraints chapter
[[timing.port]]
name = "dsp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "lane_credit*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "part_busy"
modes = ["func", "mbist"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.2]

# scan ports keep their shift budget in every mode
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["scan_shift"]
reason = "test_mode takes the reset straight to the flops for shifting, and the tester moves it only between shifts"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "mbist"]
reason = "an outside pin, released through the partition's own two-flop synchroniser"
