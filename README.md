# Ormer-PCE

Ormer-PCE is the projective correspondence engine of a robotaxi SoC's lidar
odometry. For each lidar point it returns the four nearest pixels of a
keyframe's 32 x 1,024 reference range image that pass a distance gate and a
normal-angle gate. The image is held in eight hardened sector partitions
(`pce_sector`, eight 256x128 SRAMs each) around the top level (`pce_top`), in
ASAP7 at 1.35 GHz.

![Top level, routed: eight partitions, the center block and the spine corridor](runs/pce_top_final.png)

The specification, interface, verification plan, review table and integration
notes are in `doc/`, and the run records in `runs/`.

## Status

Release 1.0 is signed off at both levels. `make signoff` from a clean
checkout of commit "Remove the top's V4 spacing row from the pending list",
with an empty build folder, gives SIGNOFF PASS for the partition (29 checks)
and for the top (30 checks), and every one of the project's own checks
passes. The release runs (`make release`) of the same clone give SIGNOFF PASS
at both levels under the release bars. Nothing stands in `signoff/pending`.
The record is `runs/release.rst`, and the figures below come from its
release runs `release_sector` and `release_top`, whose main figures are
in `runs/signoff.csv`.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup at SS, every mode | 0 | +15.2 ps | +14.0 ps | `release_sector`, `release_top` |
| Hold at SS and FF, every mode | 0 | +25.0 ps | +5.5 ps | as above |
| Clock skew (sign-off) | 60 ps / 120 ps | 27.0 ps | 36.1 ps | as above |
| Static IR drop at virus power | 0.6% / 1.8% | VDD 0.33%, VSS 0.30% | VDD 1.34%, VSS 1.45% | as above |
| Power at virus (plan, DR-10) | 95 mW / 790 mW | 95.78 mW | 856.2 mW | as above (estimate) |
| DRC, LVS, router violations | none | none | none | as above |
| Throughput | 900 per 1,000 cycles | 949 | 949 | bench `workload` |
| Partitions walking at full rate in the virus | every one | 6 of 8 (996 to 997 per mille) | | bench `virus` (DR-20) |
| Longest scan chain against the mean | 1.5 times | 1.00 | 1.24 (48 chains) | own `scan_shift` |
| Coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29, 17 | 28, 19 | sign-off mutants |
| Die area | 24,081 / 302,254 um2 | 24,080 | 302,253 | sign-off goals |

## Open

- The requirements' virus puts every partition at its full rate at once,
  which the engine can't do: one merged result a cycle limits it to six. The
  top counts every partition at the full-rate power of its own run (DR-20).
- A straddling query reads the banks in only 7 of its 12 walk cycles, so the
  virus sends none (DR-21).
- The die's virus power is 8% over the plan's 790 mW, mostly in the top's own
  logic (90 mW against 30 mW planned).
- The SRAM's timing and power views are typical only, so macro paths, power
  and IR drop are estimates.
- The top's worst hold slack is +5.5 ps, on input paths from `res_ready`,
  where sign-off's extraction reads about 7 ps less than the flow's.
- The weaknesses of the verification (the held APB crossing checked in
  simulation only, the MBIST fault set, the surviving mutants' argued cases)
  are listed in the verification plan, section 6 (Limits).

## Building

The project needs the installed sign-off command `signoff`, which is the
project's only sign-off, and the team's synthesis, layout, simulation and
equivalence tools with the open tools that `tools/README.rst` lists, with
the tool that runs each step. Build results go to `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks, four-state runs, formal proofs, both flows to the ECO stage, equivalence, floorplan and early checks |
| `make pce_sector-final views-pce_sector` | the partition from RTL to GDS with its views |
| `make pce_top-final views-pce_top` | the top from RTL to GDS with its views, after the partition |
| `make signoff` | both levels to GDS, the whole sign-off run of each, equivalence, the hand-off set and the project's own checks |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make release` | the release runs of both levels, after `make signoff` |
| `make own-signoff` | the project's own checks |
| `make picture-LEVEL congestion-LEVEL ir-maps` | the layout picture, congestion map and IR maps in `runs/` |
