# ==============================================================================
# ucm_slice.toml: sign-off configuration of the matcher slice
# ==============================================================================

include = ["signoff/ucm_slice.limits.toml", "signoff/ucm_slice.sources.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/asap7/ucm_slice/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ucm_slice/base/6_final.odb"
gds   = "build/flow/results/asap7/ucm_slice/base/6_final.gds"

# ==============================================================================
# Power
# ==============================================================================

# Activity from the traffic of the workload run, leaving out the trie load
[power]
from_ns = "traffic_start_ns"
to_ns   = "traffic_end_ns"

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["flow/ucm_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ucm_slice.sdc"]

# ==============================================================================
# Scan
# ==============================================================================

# The chains are stitched by placement after synthesis, which connects
# scan_in and drives scan_out from the last flip-flop of each chain
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the placed database, after synthesis"
