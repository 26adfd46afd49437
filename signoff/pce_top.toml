# ============================================================================
# pce_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/pce_top.limits.toml", "signoff/pce_top_bumps.toml"]
design = "designs/pce_top.json"
patience = 4

[files]
synth = "build/pce_top/synth.v"
def   = "build/pce_top/6_final.def"
gds   = "build/pce_top/6_final.gds"

# Power virus: the activity of the virus run's measured window
[power]
workload = "test=virus"
from_ns  = "virus_from_ns"
to_ns    = "virus_to_ns"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pce_top/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pce_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pce_top/shift.sdc"]

# Memories and the hardened partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "pce_sector"
lef  = "build/pce_sector/views/pce_sector.lef"
gds  = "build/pce_sector/views/pce_sector.gds"
lib  = { slow = "build/pce_sector/views/pce_sector_ss.lib", typical = "build/pce_sector/views/pce_sector_tt.lib", fast = "build/pce_sector/views/pce_sector_ff.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

# Coverage exclusions
[[coverage.exclude]]
module = "pce_apb_bridge"
text   = ["default: begin"]
reason = "the state register holds one of its three named codes, since reset and every arm load only those, so the fourth code never occurs"

[[coverage.exclude]]
module = "pce_mbist_control"
text   = ["default: begin"]
reason = "the state register holds one of its three named codes, since reset and every arm load only those, so the fourth code never occurs"

[[coverage.exclude]]
module = "pce_op_control"
text   = ["default: begin"]
reason = "the state register holds one of its five named codes, since reset and every arm load only those, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "pce_transform"
text   = ["normal_shifted[12:9] == 4'b0000", "normal_sat = normal_shifted[12] ?"]
reason = "a decoded normal has an L1 norm of at most 131 and a rotation entry a magnitude of at most 2.0, so |m| is at most 262 and never reaches the 10-bit saturation at 512"

# Structure
[[allow]]
what   = "unread_input"
names  = ["penable"]
reason = "the APB bridge starts an access on psel and raises pready only after the crossing, which takes longer than the setup phase, so pready always falls in the access phase and penable adds nothing"

# Clock-domain crossings
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_apb_bridge_pready*"]
reason = "pready, the only register that samples the rst_n port directly, is held low from the moment rst_n falls, so that no APB access completes on an acknowledge raised before a reset of clk. Its other terms release it only two pclk edges after rst_n rises. The request, state and read data follow pready's register a cycle later, so a sample taken as rst_n falls resolves within a pclk cycle and every register sees the same outcome"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "rst_n enters the clk domain through the two-stage reset synchronizer, and the spine stages carry its synchronized copy to each partition. The APB bridge releases pready through a two-stage synchronizer of rst_n on pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge_request*", "u_regfile_ack*", "u_tap_mbist_request*", "u_mbist_control_tap_ack*", "u_mbist_control_status_request*", "u_tap_status_ack*"]
reason = "four-phase request and acknowledge pairs, each through a two-stage synchronizer: the APB access between pclk and clk, the TAP's MBIST request between tck and clk, and the MBIST status between clk and tck"

[[crossing]]
scheme = "other"
from   = ["u_apb_bridge_hold_*"]
to     = ["u_regfile_is_*", "u_regfile_word_*", "u_regfile_write_*", "u_regfile_error_*"]
reason = "the register file's decode registers sample the held address, direction and write data in every clk cycle. The bridge holds them from before its request until after the acknowledge, and the decode is read only while the synchronized request is high, two clk edges after the request rose, so a sample taken while the held data changed is always taken again before it is read. Two assertions in pce_top (held_settled_at_access, held_stable_in_request) check this order in every testbench run"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge_hold_*"]
reason = "address, write data and direction are held in pclk from the request until its acknowledge, and the clk side reads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile_hold_*"]
reason = "read data and error are held in clk from the acknowledge until the next request, and the pclk side loads them only on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_control_status_hold_*"]
reason = "the MBIST status is held in clk while its request crosses to tck, and the TAP captures it only on its synchronized request"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "trst_n clears the TAP registers asynchronously, as IEEE 1149.1 defines it. Its release needs no synchronizer: with tms low, the only tck registers whose next value differs from their reset value are bit 0 of the TAP state (Test-Logic-Reset to Run-Test/Idle) and the first stage of sync_reset_n, itself a reset synchronizer, and the synchronizers behind it stay in reset for two more tck cycles, so a release near a tck edge only moves the first step by one cycle"
