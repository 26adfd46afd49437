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
levels, their IR drop maps and the top's congestion map in `runs/` are those
of release 1.2; the release 1.1 ECO top is drawn in
`runs/pce_top_eco1_final.png`.

## Releases

| Release | Content | Release commit | Rebuild |
|---|---|---|---|
| 1.0 | both levels | 91a82f0 "Remove the top's V4 spacing row from the pending list: the top's route no longer lands a V4 cut inside a partition" | `git worktree add ../pce-1.0 91a82f0`, then in it, with `build` a link to an empty folder of its own: `make signoff` and `make release` |
| 1.1 | event counters as an all-layer ECO on the routed 1.0 top (`pce_top-eco1`) | ad2bcdf "Bring the release 1.1 record to the release run's 27 passed checks" | `git worktree add ../pce-1.1 ad2bcdf`, then in it, with `build` a link to an empty folder of its own: `make signoff` and `make release` |
| 1.2 | full-layer re-spin of both levels with the counters in the sources and spare cells | this branch, see the status below | `make signoff` and `make release` |

Release 1.2 lays both levels out again from the release 1.1 sources: the
counters are in the top's RTL, and the ECO's patches, build and
configuration are retired. Its all-layer ECO scripts stay as the method for
the next ECO (`eco/README.rst`). Each level holds spare-cell groups for
changes in metal only (24 in the partition, 96 at the top, specification
section 18; the method is in the integration notes, section 14). The top's
flow chooses its port budgets' reference on the wired clock tree, takes
surplus hold cells off late paths and aims its last repair 16 ps past zero
(record `runs/respin_1_2.rst`). The revision fields stay at 2, since the
function is release 1.1's, so the layouts are told apart by release.

## Status

Release 1.2 passes `make signoff`'s steps in a clean checkout of commit
"Record the re-spun top's sign-off figures (runs record_top and
record_power2 of the sign-off command)", whose build folder began empty and
whose layouts the later commits leave as they are: SIGNOFF PASS for
`pce_sector` (29 checks) and `pce_top` (30 checks, `levels` and `record`
among them), with the equivalence checks, both hand-off sets and every own
check passing (`runs/release_1_2.rst`). The steps ran as separate make calls
in `make signoff`'s order, since a memory guard stopped the first call and
the top's figures were recorded in between. Its release runs (`make
release`) have not both ended: the top's ran at the end of the session, and
the partition's was stopped twice by the memory guard, so release 1.2 is
signed off by its whole runs, not yet under the release bars.

Releases 1.0 and 1.1 are signed off (`runs/release.rst`,
`runs/release_1_1.rst`), and their figures stand beside release 1.2's
below. In the last column, "release runs" are the release runs of 1.0 and
1.1 and the whole runs of 1.2, of that checkout, with the project's own
checks there (record `runs/respin_1_2.rst`); the main figures are in
`runs/signoff.csv`.

| Target | Limit | Partition 1.0 and 1.1 | Partition 1.2 | Top 1.0 | Top 1.1 (ECO) | Top 1.2 | Run |
|---|---|---|---|---|---|---|---|
| Setup at SS, every mode | 0, and release 1.0's or a record | +15.2 ps | +15.2 ps | +14.0 ps | +10.4 ps | +11.8 ps (record) | release runs |
| Hold at SS and FF, every mode | +5 ps | +25.0 ps | +24.6 ps | +5.5 ps | +6.5 ps | +11.7 ps | release runs |
| Clock skew: across the hierarchy (own flat check, worst of SS and FF); one level (sign-off command) | 120 ps for the hierarchy; 60 ps in the partition | one level 27.0 ps | one level 27.4 ps | across 57.9 ps; one level 36.1 ps | across 57.9 ps; one level 36.3 ps | across 61.6 ps; one level 35.6 ps | own `clock_skew`, release runs |
| Clock slew at the sinks | 60 ps | 28.8 ps | 29.0 ps | 27.6 ps | 42.2 ps | 31.0 ps | release runs |
| Static IR drop at virus power | 0.6% / 1.8% | VDD 0.33%, VSS 0.30% | VDD 0.24%, VSS 0.26% | VDD 1.34%, VSS 1.45% | VDD 1.34%, VSS 1.45% | VDD 1.29%, VSS 1.52% | release runs |
| Power at virus (plan of 845 mW, specification section 13.2) | 95 mW / 845 mW | 95.78 mW | 95.95 mW | 856.2 mW | 856.8 mW | 857.3 mW | release runs |
| DRC, LVS, router violations | none | none | none | none | none | none | release runs |
| Spare cells: groups, cells, farthest register | about 1%, 50 um | none | 24, 264, 23.3 um | none | none | 96, 1,056, 25.0 um | own floorplan checks |
| Throughput | 900 per 1,000 cycles | 949 | 949 | 949 | 949 | 949 | bench `workload` |
| Partitions walking at full rate in the virus | every one | 6 of 8 (996 to 997 per mille) | 6 of 8 | | | | bench `virus` (DR-20) |
| Longest scan chain against the mean | 1.5 times | 1.00 | 1.00 | 1.24 (48 chains) | 1.28 (48 chains) | 1.24 (48 chains) | own `scan_shift` |
| Coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29, 17 | 29, 17 | 28, 19 | 28, 19 | 28, 19 | sign-off mutants |
| Die area | 24,081 / 302,254 um2 | 24,080 | 24,080 | 302,253 | 302,253 | 302,253 | sign-off goals |

## Open

- Release 1.2's release runs (`make release`) have not ended: the memory
  guard stopped the partition's twice beside the top's runs, and both were
  still running at the end of the session with no check failed (26 and 21
  passed, `runs/release_1_2.rst`, section 4). Release 1.2 is signed off by
  its whole runs only.
- Setup at SS of the re-spun top is +11.8 ps, below release 1.0's
  +14.0 ps. Its worst paths run from the dispatch's credits to the
  partitions' spine query gates, which the sign-off extraction reads up to
  7 ps slower than the flow's. Three further attempts (a higher margin of
  the last repair, its level and every-gain passes, setup margins at the
  clock tree and route stages) did not move it, and it stays above the
  +10 ps that the specification allows with the record
  (`runs/respin_1_2.rst`, section 5, review row DR-47).
- The requirements' virus puts every partition at its full rate at once,
  which the engine can't do: one merged result a cycle limits it to six. The
  top counts every partition at the full-rate power of its own run (DR-20).
- A straddling query reads the banks in at most 7 of its 12 walk cycles, so
  the virus sends none (DR-21).
- The die's virus power is above the corrected plan of about 845 mW (eight
  partitions at 95 mW and the top's own logic at about 85 mW, from its
  85,500 synthesized cells): 857.3 mW in release 1.2, 1.5% over, with 89.7 mW in the top's own logic. Every clock gate is open in the
  requirements' virus, so no gating lowers it (DR-41).
- The SRAM's timing and power views are typical only, so macro paths, power
  and IR drop are estimates.
- The weaknesses of the verification (the held APB crossing checked in
  simulation only, the MBIST fault set, the surviving mutants' argued cases,
  three resets of the counters' event flops that no port test can see) are
  listed in the verification plan, sections 6 and 7. The own floorplan and
  scan checks except the spare cells by their name prefix, so a later
  metal-only change that puts a spare to use must rename it or list it
  there.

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
