# Ormer-PCE

Ormer-PCE is the projective correspondence engine of a robotaxi SoC's lidar
odometry. For each lidar point it returns the four nearest pixels of a
keyframe's 32 x 1,024 reference range image that pass a distance gate and a
normal-angle gate. The image is held in eight hardened sector partitions
(`pce_sector`, eight 256x128 SRAMs each) around the top level (`pce_top`), in
ASAP7 at 1.35 GHz.

![Top level, routed: eight partitions, the center block and the spine corridor](runs/pce_top_final.png)

The specification, interface, verification plan, review table and integration
notes are in `doc/`, and the run records in `runs/`. The release 1.1 ECO
top, its IR drop maps and those of release 1.0 are drawn in
`runs/pce_top_eco1_final.png`, `runs/pce_top_eco1_ir_VDD.png` and
`runs/pce_top_ir_VDD.png` (and the VSS maps beside them).

## Releases

| Release | Content | Release commit | Rebuild |
|---|---|---|---|
| 1.0 | both levels | 91a82f0 "Remove the top's V4 spacing row from the pending list: the top's route no longer lands a V4 cut inside a partition" | `git worktree add ../pce-1.0 91a82f0`, then in it, with `build` a link to an empty folder of its own: `make signoff` and `make release` |
| 1.1 | event counters as an all-layer ECO on the routed 1.0 top (`pce_top-eco1`) | ad2bcdf "Bring the release 1.1 record to the release run's 27 passed checks" | `git worktree add ../pce-1.1 ad2bcdf`, then in it, with `build` a link to an empty folder of its own: `make signoff` and `make release` |
| 1.2 | full-layer re-spin of both levels with the counters in the sources and spare cells | in progress | `make signoff` and `make release` |

Release 1.2 re-spins both levels from the release 1.1 sources: the
counters are in the top's RTL, and the 1.1 ECO's patches, build and
configuration are retired. Its all-layer ECO scripts stay as the method for
the next ECO (`eco/README.rst`). The revision fields stay at 2, since the
function is release 1.1's, so the layouts are told apart by release. The
figures below are those of releases 1.0 and 1.1 until release 1.2 is
signed off.

## Status

Release 1.1 adds four event counters to the top's register file
(QUERY_COUNT, RESULT_COUNT, QUERY_STALL and RESULT_STALL at 0x050 to 0x05C)
and moves the block's revision to 2, as an ECO on the routed release 1.0
top. The change is in `eco/`, its method and bounds in the specification,
section 16, and its record in `runs/eco1.rst`. Release 1.1 is the design of
commit "Bring the release 1.1 record to the release run's 27 passed
checks", whose layouts are those of commit "Drive the counters' leaves from
strong copies a third of the way to their groups".

Release 1.1 is signed off (`runs/release_1_1.rst`): a clean-checkout
`make signoff` of that commit rebuilt both 1.0 levels and the ECO, byte for
byte as in the working build, and gave SIGNOFF PASS for `pce_sector` (29
checks), `pce_top` (30) and `pce_top-eco1` (31, with `frozen`, `levels` and
`goals`), with the equivalence checks, the three hand-off sets and every
own check passing. The ECO's release run `release_1_1` then gave
SIGNOFF PASS under the release bars (31 checks). The frozen check passes against the 1.0 top as make
rebuilds it: 0 cells moved, 1,653 added, 431 removed and 4,016 nets
rerouted, within the specification's bounds of 0, 1,900, 720 and 7,600.

Release 1.0 is signed off at both levels (`runs/release.rst`): a clean-checkout
`make signoff` of commit "Remove the top's V4 spacing row from the pending
list" gave SIGNOFF PASS for the partition (29 checks) and the top (30
checks), and its release runs passed the release bars. Its sources, scripts
and constraints are unchanged since, and the release 1.1 run above signed
both 1.0 levels off again from the same sources.

The figures below come from the release runs `release_sector` and
`release_top` (1.0) and `release_1_1` (1.1); their main figures are
in `runs/signoff.csv`.

| Target | Limit | Partition | Top 1.0 | Top 1.1 (ECO) | Run |
|---|---|---|---|---|---|
| Setup at SS, every mode | 0 | +15.2 ps | +14.0 ps | +10.4 ps | release runs |
| Hold at SS and FF, every mode | 0 | +25.0 ps | +5.5 ps | +6.5 ps | release runs |
| Clock skew: across the hierarchy (own flat check, worst of SS and FF); one level (sign-off command) | 120 ps for the hierarchy; 60 ps in the partition | one level 27.0 ps | across 57.9 ps; one level 36.1 ps | across 57.9 ps; one level 36.3 ps | own `clock_skew`, release runs |
| Clock slew at the sinks | 60 ps | 28.8 ps | 27.6 ps | 42.2 ps | release runs |
| Static IR drop at virus power | 0.6% / 1.8% | VDD 0.33%, VSS 0.30% | VDD 1.34%, VSS 1.45% | VDD 1.34%, VSS 1.45% | release runs |
| Power at virus (plan, DR-10) | 95 mW / 790 mW | 95.78 mW | 856.2 mW | 856.8 mW | release runs |
| DRC, LVS, router violations | none | none | none | none | release runs |
| Frozen ECO: cells moved, added, removed, nets rerouted | 0, 1,900, 720, 7,600 | | | 0, 1,653, 431, 4,016 | release runs |
| Throughput | 900 per 1,000 cycles | 949 | 949 | 949 | bench `workload` |
| Partitions walking at full rate in the virus | every one | 6 of 8 (996 to 997 per mille) | | | bench `virus` (DR-20) |
| Longest scan chain against the mean | 1.5 times | 1.00 | 1.24 (48 chains) | 1.28 (48 chains) | own `scan_shift` |
| Coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29, 17 | 28, 19 | 28, 19 | sign-off mutants |
| Die area | 24,081 / 302,254 um2 | 24,080 | 302,253 | 302,253 | sign-off goals |

## Open

- Setup at SS of the ECO top is +10.4 ps, below release 1.0's +14.0 ps. The
  worst paths are 1.0 paths from `ref_valid`, whose nets the router re-routed
  beside the edit while every 1.0 cell stayed locked (`runs/eco1.rst`). It
  stays positive, as the ECO's timing target allows where a record shows why.
- The requirements' virus puts every partition at its full rate at once,
  which the engine can't do: one merged result a cycle limits it to six. The
  top counts every partition at the full-rate power of its own run (DR-20).
- A straddling query reads the banks in only 7 of its 12 walk cycles, so the
  virus sends none (DR-21).
- The die's virus power is 8% over the plan's 790 mW, mostly in the top's own
  logic (90 mW against 30 mW planned).
- The SRAM's timing and power views are typical only, so macro paths, power
  and IR drop are estimates.
- The top's worst hold slack is +5.5 ps at release 1.0 and +6.5 ps at release
  1.1, on input paths from `res_ready`, where sign-off's extraction reads
  about 7 ps less than the flow's.
- The weaknesses of the verification (the held APB crossing checked in
  simulation only, the MBIST fault set, the surviving mutants' argued cases,
  three resets of the counters' event flops that no port test can see) are
  listed in the verification plan, sections 6 and 7.

## Building

The project needs the installed sign-off command `signoff`, which is the
project's only sign-off, and the team's synthesis, layout, simulation and
equivalence tools with the open tools that `tools/README.rst` lists, with
the tool that runs each step. Build results go to `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks of both levels, four-state runs, formal proofs, both flows to their final netlists, equivalence, flow, floorplan and early checks |
| `make pce_sector-final views-pce_sector` | the partition from RTL to GDS with its views |
| `make pce_top-final views-pce_top` | the top from RTL to GDS with its views, after the partition |
| `make signoff` | both levels to GDS, the whole sign-off run of each, equivalence, the hand-off sets and the project's own checks |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make lef-pins-LEVEL LEF_PINS_REF=DIR` | the level's LEF pins against those of an earlier release's build folder |
| `make release` | the release runs of both levels, after `make signoff` |
| `make own-signoff` | the project's own checks |
| `make picture-LEVEL congestion-LEVEL ir-maps` | the layout picture, congestion map and IR maps in `runs/` |
