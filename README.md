# Ormer-PCE

Ormer-PCE is the projective correspondence engine of a robotaxi SoC's lidar
odometry. For each lidar point it returns the four nearest pixels of a
keyframe's 32 x 1,024 reference range image that pass a distance gate and a
normal-angle gate. The image is held in eight hardened sector partitions
(`pce_sector`, eight 256x128 SRAMs each) around the top level (`pce_top`), in
ASAP7 at 1.35 GHz.

![Top level, routed: eight partitions, the center block and the spine corridor](runs/pce_top_final.png)

The specification, interface, verification plan, review table and integration
notes are in `doc/`, and the run records in `runs/`. The pictures of both
levels, the partition's IR drop maps and the top's congestion map in `runs/`
are those of release 1.3; the top's IR maps come from its whole run
`top_whole13` (see the status). The release 1.1
ECO top is drawn in `runs/pce_top_eco1_final.png`.

## Releases

| Release | Content | Release commit | Rebuild |
|---|---|---|---|
| 1.0 | both levels | 91a82f0 "Remove the top's V4 spacing row from the pending list: the top's route no longer lands a V4 cut inside a partition" | `git worktree add ../pce-1.0 91a82f0`, then in it, with `build` a link to an empty folder of its own: `make signoff` and `make release` |
| 1.1 | event counters as an all-layer ECO on the routed 1.0 top (`pce_top-eco1`) | ad2bcdf "Bring the release 1.1 record to the release run's 27 passed checks" | `git worktree add ../pce-1.1 ad2bcdf`, then in it, with `build` a link to an empty folder of its own: `make signoff` and `make release` |
| 1.2 | full-layer re-spin of both levels with the counters in the sources and spare cells | 0693b96 "Record the state of release 1.2's release runs at the end of the session" | `git worktree add ../pce-1.2 0693b96`, then in it, with `build` a link to an empty folder of its own: `make signoff` and `make release` |
| 1.3 | the normal gate as an angle test, APB accesses held across a reset of clk, revision 3; both levels laid out again | this branch, see the status below | `make signoff` (with `SIGNOFF_ARGS=--record` after a change that moves the main figures) and `make release` |

Release 1.3 repairs two functions (specification, section 19). The normal
gate compares the cosine of the angle between the query normal and the pixel
normal with NORM_THR, which now holds a cosine: the top computes each
query's threshold k = 16 c |m| and sends it with the query, and the lanes
test 256 dot >= k 16 |a| with 16 |a| from a table. The APB bridge holds
`pready` low from the fall of `rst_n` through a reset synchronizer that
`rst_n` clears at once, so an access is performed again after a reset of
clk and completes on its repeat. INFO and IDCODE read revision 3
(0x00030804, 0x30CE8001). Both levels are laid out again with release 1.2's
flow, floorplans, pins (equal to release 1.2's LEF pins), grids and spare
cells; the partition's ECO stage also takes surplus hold cells off its late
spine inputs. The record is `runs/respin_1_3.rst`. The all-layer ECO scripts
of release 1.1 stay as the method for the next ECO (`eco/README.rst`).

## Status

Both levels of release 1.3 are signed off, each by a whole run and under
the release bars. The figures below come from the
layouts rebuilt from the committed files at commit "Measure the top's
release 1.3 power and IR drop with its partitions", equal byte for byte to
those first built at commit "Say in the run record that the top's DRC had
run 115 of its windows, not judged them". The later commits add a formal
proof, mend the two damaged copies that the own checks' failing cases
read, and change documents and run records; none changes the RTL,
testbench, constraints or flow. The record is `runs/respin_1_3.rst`,
sections 5 and 6.

- `pce_sector`: SIGNOFF PASS under the release bars, 29 checks passed,
  among them `record`, which found every main figure equal to the record
  (`release_pce_sector`, at the commit above). Its earlier whole run
  `sector_clean13` passed the same checks.
- `pce_top`: SIGNOFF PASS, 30 checks passed in one whole run
  (`top_whole13`, at the commit above), among them `levels` on the
  partition's run `sector_clean13` (same GDS and RTL), `power` and `ir`
  with every partition at its run's 99.79 mW, `drc` (619 of the die's
  3,094 windows, no judged marker), `lvs`, `routing`, `slack`, `corners`,
  `mutants` and `record`, with every main figure equal to the record.
- Equivalence of both levels' synthesized and final netlists to the RTL
  (`make equiv-synth-pce_sector equiv-synth-pce_top equiv-pce_sector
  equiv-pce_top equiv-cases`), every own check (`make own-signoff`), their
  failing cases (`make own-signoff-cases`) and the formal proofs of the
  mutation survivors (`make formal-survivors formal-survivors-cases`) passed
  on these layouts, the failing cases at commit "Write the APB crossing's
  two damaged copies from the release 1.3 bridge and register file". The
  hand-off sets were built from `sector_clean13`
  (`make handoff-pce_sector`) and `top_whole13` (`make handoff-pce_top`).
- `pce_top` also passed its release run (`release_pce_top`,
  `make release-pce_top` with 14 jobs, 2 hours 30 minutes, at commit
  "Write the APB crossing's two damaged copies", whose design, testbench
  and layout inputs are those of the commit above): SIGNOFF PASS under the release bars, 30 checks passed, `record`
  among them.
  A first start with 5 jobs beside the whole run had been stopped after
  87 minutes, with 7 checks passed and none failed, as too slow.

Releases 1.0 and 1.1 are signed off under the release bars
(`runs/release.rst`, `runs/release_1_1.rst`), and release 1.2 by its whole
runs (`runs/release_1_2.rst`). Release 1.3's figures stand beside release
1.2's below. The main figures are in `runs/signoff.csv`: its rows are
release 1.3's, written by `sector_clean13`, `top_clean13` and, for the top's `power_mw`,
`top_power`, and the `record` checks of `release_pce_sector` and
`top_whole13` found every one of them equal.

| Target | Limit | Partition 1.2 | Partition 1.3 | Top 1.2 | Top 1.3 | Run |
|---|---|---|---|---|---|---|
| Setup at SS, every mode | 0, and release 1.0's or a record | +15.2 ps | +19.2 ps | +11.8 ps (record) | +15.8 ps | whole runs |
| Hold at SS and FF, every mode | +5 ps | +24.6 ps | +13.3 ps | +11.7 ps | +11.2 ps | whole runs |
| Flat timing across the hierarchy | 0 and +5 ps | | | +10.6 ps, +17.9 ps | +13.7 ps, +11.9 ps | own `flat_timing` |
| Clock skew across the hierarchy; in the partition (own flat check, worst of SS and FF) | 120 ps; 60 ps | | 35.1 ps | 61.6 ps | 63.4 ps | own `clock_skew` |
| Static IR drop at virus power | 0.6% / 1.8% | VDD 0.24%, VSS 0.26% | VDD 0.26%, VSS 0.55% | VDD 1.29%, VSS 1.52% | VDD 1.41%, VSS 1.27% | whole runs |
| Power at virus (plan of 845 mW, specification section 13.2) | 95 mW / 845 mW | 95.95 mW | 99.79 mW | 857.3 mW | 892.8 mW | whole runs |
| DRC, LVS, router violations | none | none | none | none | none (DRC in 619 of 3,094 windows) | whole runs |
| Partition utilization (placed) | 62% +- 3 | 61.9% | 64.5% | | | own floorplan check |
| Spare cells: groups, cells, farthest register | about 1%, 50 um | 24, 264, 23.3 um | 24, 264 | 96, 1,056, 25.0 um | 96, 1,056, 25.2 um | own floorplan checks |
| Throughput | 900 per 1,000 cycles | 949 | 951 | 949 | 951 | bench `workload` |
| Partitions walking at full rate in the virus | every one | 6 of 8 | 6 of 8 | | | bench `virus` (DR-20) |
| Longest scan chain against the mean | 1.5 times | 1.00 | 1.00 | 1.24 (48 chains) | 1.22 (48 chains) | own `scan_shift` |
| SLVT share | 32% | 13.9% | 19.2% | 16.1% | 6.3% | own `slvt_share` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 29, 17 | 28, 17 | 28, 19 | 29, 19 | sign-off mutants |
| Die area | 24,081 / 302,254 um2 | 24,080 | 24,080 | 302,253 | 302,253 | sign-off |

## Open

- The die's virus power rises with release 1.3's normal gate to about
  893 mW, above the plan of about 845 mW; every clock gate is open in the
  requirements' virus, so no gating lowers it (DR-41). The partition's
  worst VSS drop, 0.55% against 0.6%, lies at its clock root buffer
  (`clkbuf_0_clk`, BUFx24, at 65.3, 190.1 um) in the core's top row. Between
  x = 8 and 117 um only one of the core grid's M5 straps in eight reaches
  the VSS rail on top of that row, the rest ending at the VSS rail below
  it, so that rail takes vias to M5 only every 17.28 um there, and the
  buffer lies midway between two of them (at 57.3 and 74.6 um).
  The drop falls off along the row towards them, and the rest of the
  partition stays under 2 mV (0.29%). Straps that reach the top rail, or a
  clock root placed below the top row, would lower it in a next layout.
- The normal gate's length table moves the threshold by at most
  3.7 x 10^-3 of its cosine plus 1 / (16 |m|) (specification, section 2.8).
- The requirements' virus puts every partition at its full rate at once,
  which the engine can't do: one merged result a cycle limits it to six. The
  top counts every partition at the full-rate power of its own run (DR-20).
- A straddling query reads the banks in at most 7 of its 12 walk cycles, so
  the virus sends none (DR-21).
- The SRAM's timing and power views are typical only, so macro paths, power
  and IR drop are estimates.
- The other weaknesses of the verification are listed in the verification
  plan, sections 6 and 7.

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
