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
of release 1.3; the release 1.1 ECO top is drawn in
`runs/pce_top_eco1_final.png`.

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

Release 1.3's layouts are built and checked in this checkout: equivalence
of both levels' synthesized and final netlists to the RTL, every own check
(flat timing +13.7 ps setup and +11.9 ps hold, level skew 63.4 ps, partition
skew 35.1 ps, SLVT 19.2% and 6.3%, scan chains 1.00 and 1.22 times their
mean, floorplans, reset four-state runs), the early checks and the flow
checks pass, and both levels' LEF pins equal release 1.2's. Their whole
sign-off runs were still running when this text was written, so release
1.3 is not yet signed off; the earlier figures of releases 1.0 to 1.2 are
in `runs/release.rst`, `runs/release_1_1.rst` and `runs/release_1_2.rst`.

## Open

- Release 1.3's whole sign-off runs and release runs have not ended.
- The die's virus power rises with release 1.3's normal gate, above the plan
  of about 845 mW (DR-41).
- The requirements' virus puts every partition at its full rate at once,
  which the engine can't do: one merged result a cycle limits it to six. The
  top counts every partition at the full-rate power of its own run (DR-20).
- A straddling query reads the banks in at most 7 of its 12 walk cycles, so
  the virus sends none (DR-21).
- The SRAM's timing and power views are typical only, so macro paths, power
  and IR drop are estimates.
- The weaknesses of the verification are listed in the verification plan,
  sections 6 and 7.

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
