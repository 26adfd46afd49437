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

The partition is signed off and the top is not. `make signoff` from a clean
checkout of commit "Record the top's figures on its new layout and the virus
activity" (`runs/signoff.rst`) gives SIGNOFF PASS for the partition (29
checks) and SIGNOFF FAIL for the top, whose DRC deck finds three pairs of V4
cuts 30 nm apart at the partitions' north edge. That miss stands in
`signoff/pending` with its cause and fix, so the top's verdict is OPEN against
the list. Every other check of the top passes, power and IR rest on the
power-virus run of the testbench, and the figures below come from those two
runs.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup at SS, every mode | 0 | +15.2 ps | +14.5 ps | `pce_sector`, `pce_top` of `runs/signoff.rst` |
| Hold at SS and FF, every mode | 0 | +25.0 ps | +12.1 ps | as above |
| Clock skew (sign-off) | 60 ps / 120 ps | 27.0 ps | 35.5 ps | as above |
| Static IR drop at virus power | 0.6% / 1.8% | VDD 0.33%, VSS 0.30% | VDD 1.34%, VSS 1.45% | as above |
| Power at virus (plan, DR-10) | 95 mW / 790 mW | 95.78 mW | 856.6 mW | as above (estimate) |
| DRC, LVS, router violations | none | none | DRC: 3 V4 spacing pairs (pending); LVS and router: none | as above |
| Throughput | 900 per 1,000 cycles | 949 | 949 | bench `workload` |
| Partitions walking at full rate in the virus | every one | 6 of 8 (996 to 997 per mille) | | bench `virus` (DR-20) |
| Longest scan chain against the mean | 1.5 times | 1.00 | 1.24 (48 chains) | own `scan_shift` |
| Coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29, 17 | 28, 19 | sign-off mutants |
| Die area | 24,081 / 302,254 um2 | 24,080 | 302,253 | sign-off goals |

## Open

- The top's DRC miss above, to be fixed in the top's route and run again.
- Release 1.0 (`make release`) has not been run.
- The requirements' virus puts every partition at its full rate at once,
  which the engine can't do: one merged result a cycle limits it to six. The
  top counts every partition at the full-rate power of its own run (DR-20).
- A straddling query reads the banks in only 7 of its 12 walk cycles, so the
  virus sends none (DR-21).
- The die's virus power is 8% over the plan's 790 mW, mostly in the top's own
  logic (90 mW against 30 mW planned).
- The SRAM's timing and power views are typical only, so macro paths, power
  and IR drop are estimates.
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
| `make release` | the release bars of each level, after `make signoff` |
| `make own-signoff` | the project's own checks |
| `make picture-LEVEL congestion-LEVEL ir-maps` | the layout picture, congestion map and IR maps in `runs/` |
