# ============================================================================
# pce_sector.toml : sign-off configuration of the sector partition
# ============================================================================
include = "signoff/pce_sector.limits.toml"
design = "designs/pce_sector.json"
patience = 2

[files]
synth = "build/pce_sector/synth.v"
def   = "build/pce_sector/6_final.def"
gds   = "build/pce_sector/6_final.gds"

# Power virus: the activity of the virus run's measured window
[power]
workload = "test=virus"
from_ns  = "virus_from_ns"
to_ns    = "virus_to_ns"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pce_sector/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pce_sector/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pce_sector/shift.sdc"]

# Port budgets of the partition, derived from the spine plan in the
# specification's constraints section: the spine and its control pins take
# 60% of the period outside, the scan pins 40%
[[timing.port]]
name      = ["rst_n", "sq_*", "sr_*", "mbist_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.296]
output_ns = [0.0, 0.296]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

# Structure
[[allow]]
what   = "constant_output"
names  = ["sr_data[121]", "sr_data[122]", "sr_data[123]", "sr_data[124]", "sr_data[125]", "sr_data[126]", "sr_data[127]"]
reason = "the result packet's bits above the tag are zero by the specification's packet format"
