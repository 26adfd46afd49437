# Ormer-PCE

Ormer-PCE is the projective correspondence engine of a robotaxi SoC's lidar
odometry. For each lidar point it returns the four nearest pixels of a
keyframe's 32 x 1,024 reference range image that pass a distance gate and a
normal-angle gate. The image is held in eight hardened sector partitions
(`pce_sector`, eight 256x128 SRAMs each) around the top level (`pce_top`),
in ASAP7 at 1.35 GHz.

![Top level, routed: eight partitions, the center block and the spine corridor](runs/pce_top_final.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst`, the
verification plan in `doc/verification.rst` and the integration notes in
`doc/integration.rst`. The run records are in `runs/`.

## Status

The RTL is frozen at commit "Freeze the outlines with the RTL" with the
partition outline of 126.684 x 190.08 um (24,080 um2) and the die of
1,183.356 x 255.420 um (0.302 mm2). Later RTL changes need a reason from a
report, a review finding or a failing test.

Both levels are signed off by `make signoff` from a clean checkout of commit
"Build the partition's views by static rules and sign off in ordered steps":
the whole sign-off run of each level gives SIGNOFF PASS (27 checks passed at
the partition and 29 at the top, with the partition's run as its level
check), both netlists are proved equivalent to the RTL, and every one of the
project's own checks passes (`runs/clean_rebuild.rst`). That rebuild gave the
same netlists, DEF, GDS and views, byte for byte, as the layouts of commit
"Fit the top's M5 straps to the center block", from which the figures below
come. Nothing stands open in `signoff/pending`.

Later commits changed the testbench, the SRAM model, the sign-off
configuration and the RTL's assertions, and no netlist or layout: the
synthesized netlists are the same byte for byte. At commit "Match the SRAM
model's faults in flattened netlists, and hold every reset low from time
zero" the partition's whole run gives SIGNOFF PASS (28 checks,
`build/signoff/pce_sector`), and the top's whole run, made after it, gives
SIGNOFF PASS (30 checks, `build/signoff/pce_top`), with the same timing, IR
and power figures as below. The top's whole run at commit "Record the last
whole runs and the sign-off state", made after the partition's run of that
configuration, also gave SIGNOFF PASS (30 checks). `runs/runs.rst` lists every run and its record,
including a failed one whose gate-level runs showed two faults of the
testbench's own checks (`runs/gatesim_random_start.rst`).

Caveats that the runs themselves state: the SRAM's timing and power views are
typical only, so paths through the macros and the power and IR figures are
estimates. One crossing, the register file's decode of the held APB data, is
taken by the crossing check on its written reason (review row DR-18). Two
assertions in the top level check that reason in every testbench run, in
simulation, and it is not proved. MBIST is checked against seven classic
faults that the project's SRAM model injects, one in one bank of each of
seven partitions, and a compare that ignored a bit other than bits 0, 77 and
127 would not be seen. The top's three surviving mutants are proved
unobservable by formal checks of their units (`make formal-survivors`), one
of them on the condition that the gating lanes use a lane's pixel only with
its valid bit, which is argued and not proved. The partition's four
survivors are checked the same way. One is proved. Two, the clock-gate bit
inverted or left out of reset, are proved in eight of the nine units with
gates, and the two-copy proof of the gating lanes gave no answer, so their
data half is argued. The fourth, the window position stepping in every
cycle, changes the walk's own behaviour during a hold and is proved
unobservable only under the interface's rule that no hold falls inside a
walk. The partition's outline is derived at 62% utilization, and it has
61.7% at placement, which the project's floorplan checks hold within 3 points
of the plan. The clock tree and repair take it to 63.8% at the end, a figure
that is reported and not judged.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Setup at SS, every mode | 0 | +15.2 ps | +3.3 ps (flat with the partitions: +7.1 ps) | sign-off runs; own `flat_timing` |
| Hold at SS and FF, every mode | 0 | +25.0 ps | +10.7 ps (flat: +8.1 ps in shift at FF) | as above |
| Skew inside a partition | 60 ps | 24.1 to 26.5 ps | | own `clock_skew` |
| Skew across the hierarchy | 120 ps | | 56.4 to 59.3 ps | own `clock_skew` |
| SLVT share | 32% | 12.9% | 10.6% | own `slvt_share` |
| Static IR drop at workload power (3% at 1.25 times, shared) | 0.6% / 1.8% | VDD 0.224%, VSS 0.206% | VDD 1.439%, VSS 1.556% | sign-off runs, maps in `runs/` |
| Power at workload (plan, DR-10) | 95 mW / 790 mW | 82.6 mW | 723.0 mW (661.2 in partitions) | sign-off runs (estimate) |
| Partition utilization | 62% | 61.7% placed, 63.8% final | | own `floorplan` (placed figure judged within 3 points, final reported) |
| Channels between partitions | 10 um | | 4.98 um | own `floorplan` |
| Throughput | 900 queries per 1,000 cycles | 949 | 949 | bench workload |
| Router violations, DRC, LVS | none | none | none | sign-off runs |
| Coverage of lines and branches | 90% | 100%, 100% (no exclusion) | 100%, 100% (4 exclusions, reasoned) | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29, 17 | 28, 19 | sign-off mutants |
| Surviving mutants proved unobservable | none set | 2 of 4 (one under the interface's rules), 2 in 8 of 9 units | 3 of 3 (one with an argued condition) | `make formal-survivors` |
| Testbench runs in four states | every run | 11 of 11 (one testbench for both levels) | 11 of 11 | own `bench_fourstate` |
| Scan shift through every chain | all chains | 4 chains pass | 36 chains pass | own `scan_shift` |
| Equivalence of the routed netlist | proved | equivalent | equivalent | `make equiv-LEVEL` |
| Cells (estimate) | 36,000 / 30,000 | 21,692 | 85,293 (258,425 in all) | synthesis |

`LANES` = 4 comes nearest the partition's estimate, which the partition still
reaches only to 60%, while the top's own logic is 2.8 times its estimate,
mostly registers of the transform, projection, spine and landing buffers. The
specification gives the corrected planned sizes.

A later miss, each with its figure, would stand in `signoff/pending`.

## Building

The project needs the installed sign-off command `signoff`, which is the
only sign-off of the project, the team's synthesis, layout, simulation and
equivalence tools, and the open tools named in `tools/README.rst`, which
also says which tool runs each step. Build results go to `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off's function checks and coverage at both levels, the testbench's runs in four states, the formal proofs of both levels' surviving mutants with their failing cases, the flow of both levels through the ECO stage, the equivalence check of both routed netlists, the routed levels against the pending list, the early checks and the floorplan checks |
| `make pce_sector-final views-pce_sector` | the partition from RTL to GDS with its LEF and timing views |
| `make pce_top-final views-pce_top` | the top from RTL to GDS with its views, after the partition |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level, the equivalence checks and the project's own checks |
| `make formal-survivors formal-survivors-cases` | the formal proofs that the mutation check's survivors change no output, and the damaged cases that each proof must reject |
| `make own-signoff` | the project's own checks: flat timing, skew, SLVT share, floorplan figures, scan shift, four-state reset, every testbench run in four states and clock slew |
| `make picture-LEVEL congestion-LEVEL ir-maps` | the layout picture, the global route's congestion map and the IR maps in `runs/` |
