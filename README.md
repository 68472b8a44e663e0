# Inquiline-AQ

Inquiline-AQ is the adaptive quantization engine of the video transcoding SoC. It
takes luma frames on an 80-bit AXI4-Stream (eight 10-bit samples a beat), forms
the Sobel edge energy and the variance of every 16x16 block, turns each block's
activity into a 9-bit log value, and after each frame searches a histogram of
those values for the QP offset that keeps the frame within its QP budget. Block
and decision records leave on a 32-bit AXI4-Stream. A register ring programs a
context for each of sixteen streams. It is one flat block on ASAP7 with six SRAMs,
closed at 1.125 GHz.

![Routed layout of release 1.3.2, revision 2 (runs R33 and R34)](runs/r33_routed.png) ![Placed cells of release 1.3.2 by unit, the spares that revision 2 uses in black (runs R33 and R34)](runs/r33_placed.png)

The placement picture colours the cells by unit: edge lanes red with their
slice columns yellow, ingest magenta, block sums cyan, activity, log,
histogram and search control dark magenta, candidate lanes green with their
slice columns yellow, records blue, context and ring dark green. The spare
cells are white, and the 11 that revision 2 uses are black inside their sets.
The six SRAMs are the hatched boxes. Hold cells and the clock tree are left
grey.

**Status: release 1.3.2 is signed off.** One `make signoff RUN=R34` from a
clean clone of 887ee57, which holds release 1.3.2's views, rebuilt the base and
revision 2, and the sign-off command gave SIGNOFF PASS for both, with every
view equal to the committed one and every project check passing. The base is
release 1.2's RTL and constraints built by a flow that gives the same layout on
every clean build; revision 2 is a metal-only change of it. Release 1.3.2
differs from release 1.3.1 in one hold cell that the ECO stage now adds, which
mends revision 2's hold miss at SS, and in timing models that time shift mode
behind the clock gates (section Release 1.3.2).

Revision 2 adds STATUS bit 2, set when a pixel beat is dropped because no frame
is open, and reads ID 0x41510200 (revision field 2). It is a metal-only change:
cells, places, fill, pins and the clock tree are the base's, 11 spare cells
take the new logic, and only the 28 nets whose pins moved are routed again, on
M2 to M4.

## Targets and measured results

Every figure is of revision 2 in release 1.3.2 (run R34, 887ee57, `make
signoff` from a clean clone at 8 threads) unless the row says otherwise; the
base's figures equal them where the row gives no other. Run R33, the clean run
of 23e952b that built the committed views, gave the same figures.
runs/index.rst has every run. SRAM timing and power rest on typical-only
views, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV | 888.89 ps | setup +36.2 ps at SS; +174.2 ps at TT, +231.4 ps at FF | R34 (887ee57) |
| hold, uncertainty 8 ps | clean at SS and FF | +23.4 ps at SS, +14.3 ps at TT, +4.87 ps at FF, in func and shift | R34 (887ee57) |
| ring clock | 5 ns | met | R34 (887ee57) |
| scan shift at 100 MHz | clean | setup +734.5 ps at SS, hold as in func | R34 (887ee57) |
| port budgets (pixel 355 ps, record 445 ps, ring 2.25 ns) | met | met; port registers within 15.0 ps of the mean arrival at SS (at most 44.4 ps) | R34 (887ee57) |
| cells as placed | about 48,000 | 48,869 synthesized (45,952 without buffers and ties; size check at most 72,000 on the specification's 48,000); 51,879 routed with 552 spare cells (12 candidate lanes), 11 of which revision 2 uses | R34 (887ee57) |
| utilization | 56% | 56.08%, 56.39% with the spare cells | R34 (887ee57) |
| outline | 1.6:1, fixed at RTL freeze | 190.458 x 119.07 um die | R34 (887ee57) |
| routing layers | M1 to M7 signals, M8 and M9 power | as specified; 0 router markers; revision 2 changes M1 to M4 and V1 to V3 only | R34 (887ee57) |
| slew, capacitance | Liberty's limits | met | R34 (887ee57) |
| clock tree slew | the clocks check's 60 ps at register pins at TT; the project's 60 ps at every tree pin at SS and FF in both modes | 48.1 ps at TT; every tree pin within 51.4 ps at SS and 47.9 ps at FF | R34 (887ee57) |
| core_clk insertion and skew (own clock report) | port registers within 30 ps of the mean | SS 259.8 to 368.8 ps, mean 306.2 ps, 41.2 ps from 2nd to 98th percentile, port registers within 15.0 ps; FF 155.1 to 222.1 ps, mean 183.9 ps; the same in both modes | R34 (887ee57) |
| ring_clk insertion and skew (own clock report) | port registers within 30 ps of the mean | SS 139.9 to 148.0 ps; FF 80.6 to 85.9 ps | R34 (887ee57) |
| DRC | no class of error beyond a stock block's | 0 outside the rules that stock blocks break (48 of 240 windows) | R34 (887ee57) |
| LVS | clean | pass (metal traced to cell pins) | R34 (887ee57) |
| SLVT share | at most 35% | 1.7% (899 of 51,879 cells) | R34 (887ee57) |
| static IR drop | at most 3% per rail | VDD 1.40%, VSS 0.86%, fed over the M9 straps (estimate) | R34 (887ee57) |
| power | (no limit) | 43.753 mW at TT on the workload: clock 5.126, registers 5.688, logic 6.368, SRAMs 26.572 mW (estimate); revision 2 adds 0.5 uW | R34 (887ee57) |
| frame cycles, back-to-back 512x256 | 16,384 | 16,384 | R34 (887ee57) |
| decision latency | at most 900 cycles | 570 | R34 (887ee57) |
| bench, coverage, mutants | all pass | 12 of 12 runs, also on both netlists; 99.8% lines, 99.7% branches; 30/30 and 19/20 mutants | R34 (887ee57) |
| slices in their columns after routing | every sliced register | all 1,882 slice registers in 8 ingest and 12 candidate columns | R34 (887ee57) |
| scan chains | 8, flushed | 9,010 flops (46 spare flops among them, 2 in use) pass the shift simulation on the final database | R34 (887ee57) |
| four-state reset check | no control output unknown | 708 samples, none unknown, on the patched RTL | R34 (887ee57) |
| timing models against flat timing | agree | every scan_in and scan_out timed in both modes; every port group of both layouts, both modes, SS and FF: the model reads 0.1 to 2.0 ps more slack, never less; every port has a path in both views or in neither | R34 (887ee57) |

## Release 1.3.2: shift-mode timing behind the clock gates

In the kit's clock gate views, the falling CLK-to-GCLK arc carries the
condition "ENA or SE". Once shift mode holds scan_enable, and with it every
gate's SE, at 1, OpenSTA takes that condition as true and drops the
unconditional arc, so no rising edge passes a gate and every register behind
one is untimed. The sign-off timing drops the condition and times them. The
flow, the timing models and the project's own checks read the kit's views as
they stand, so release 1.3.1's shift-mode models held no setup or hold arc for
any scan_in and no clock-to-output for scan_out[0] to [5], the comparison of
the models with flat timing read flat timing the same way and passed, and the
clock report read shift mode for slew only.

The Liberty copies that make decompresses for every stage now drop that
condition too (the recipe fails if it finds no such arc). With the shift SDC
unchanged, release 1.3.1's revision 2 netlist has 6 unconstrained endpoints in
shift mode instead of 13,935 (ideal clocks, SS), and the func mode's slacks
and endpoints are unchanged. The shift-mode models now give every scan_in setup
and hold to its clock and every scan_out a clock-to-output arc.
scripts/compare_views.tcl counts scan_in, scan_out and the test controls as
groups of their own and fails on any port that has a constrained path in one
view and none in the other; make signoff now runs it on both layouts
(compare-views, eco-compare-views). Against release 1.3.1's shift-mode models
it fails on every scan_in and on scan_out[0] to [5] (a fault case of
check-faults-routed). The clock report treats a register without a clock
arrival as a miss in both modes, and a fault case shows it failing in shift
mode on the kit's own views.

The ECO stage now reads the constraints after the parasitics, as sign-off
does, and judges hold at SS as well as FF. It adds one hold cell (HB4xp67)
before u_context.g_stream[9].param_q[7]/SI, the scan input path that revision
2 missed by 0.21 ps in release 1.3.1. Up to the ECO stage the layout is
release 1.3.1's: R33's final database gives the committed placement listing of
views/1.3.1/base line for line.

| figure | release 1.3.1 (R31, 5196768) | release 1.3.2 (R34, 887ee57) |
|---|---|---|
| sign-off of the base | SIGNOFF PASS, every own check | SIGNOFF PASS, every own check |
| sign-off of revision 2 | SIGNOFF FAIL: slack, hold -0.21 ps at SS | SIGNOFF PASS, every own check |
| hold at SS, TT, FF (revision 2) | -0.21, +5.2, +4.16 ps | +23.4, +14.3, +4.87 ps |
| setup at SS (revision 2) | +36.5 ps | +36.2 ps |
| hold cells | 907 | 908 |
| shift-mode models: scan ports with a timing arc | scan_out[6] and [7] | all 16 |
| gated registers with a clock arrival in the flow's shift-mode timing | none (the kit's views) | all |
| models against flat timing | every group within 1.9 ps (revision 2, R30), scan ports one group, missing paths not counted | every group within 2.0 ps, both layouts; 484 of 484 port checks agree on having a path |
| size check | 48,869 synthesized cells against 144,000 (cells = 96,000 in the limits) | 45,952 without buffers and ties against 72,000 (cells = 48,000) |
| cells added, removed, moved, resized by revision 2; nets rerouted | 0 each; 28 | 0 each; 28 |

Run R33, a clean make signoff of 23e952b, built the layouts whose views were
then committed (a87b5bd). Run R34, the clean make signoff of 887ee57, rebuilt
every view equal to them and signed both layouts off.

## Earlier releases

| release | commit, run | what changed | sign-off |
|---|---|---|---|
| 1.3.1 | 5196768, R31 (views from R30, 1a7728c) | a flow that gives the same layout on every clean build; views committed and held by the rebuilt check | base SIGNOFF PASS; revision 2 SIGNOFF FAIL on hold at SS (-0.21 ps) |
| 1.3 | 9fde45a, R29 | revision 2 as a metal-only change (STATUS bit 2), on R29's rebuild of release 1.2 | SIGNOFF PASS, both layouts |
| 1.2 | 8b08c49, R26 | spare cells in every unit region; the ECO stage repairs on extracted parasitics | SIGNOFF PASS |
| 1.1 | ad6b48b, R22 | hold recovery: 918 hold cells where 1.0 had 6,482 buffers, chains stitched along the tree | SIGNOFF PASS |
| 1.0 | ee9a890, R18 | the first signed-off layout | SIGNOFF PASS |

Layouts before release 1.3.1 cannot be rebuilt exactly. They were placed with
the placer's optimize_mirroring, which visits nets from a hash table keyed by
their addresses and sorts them with an unstable sort, so among nets of equal
length the cell that is flipped follows the memory layout of the process. R26
and R29 built the same content and parted at placement in four port buffers,
and from there in 55 hold buffers at global route against 51 and setup +27.3
against +35.7 ps. flow/mirror.tcl now flips cells for wire length in an order
that the design fixes (longest net first, then by name), at placement and
after the clock tree. scripts/repeat_stage.sh ran the placement, clock tree
and global-route stages three times each from one checkpoint at 8 threads, and
every step and every database came out identical; clean runs R30 and R31, and
R33 up to the ECO stage, gave byte-identical databases (run record R30).

Revision 2's RTL and bench changes are patches (eco/rtl.patch,
eco/bench.patch) that make applies to a copy of the sources under
build/eco/rev2 and synthesizes with the release's own script.
eco/map_spares.tcl maps the added logic onto the nearest free spares of
core_clk sets, and eco/route_changed.py routes only the changed nets, in a
scratch copy where every other net's wires are routing blockages (the plan,
section Metal-only ECO; run R28). signoff/inquiline_aq_eco.toml signs the
result off with the same locked limits and a [frozen] table whose start is the
base's final database. The spare sets (flow/spares.tcl, run R24) hold 20 gates
of the kinds that a change of about 20 gates and 2 registers needs, a BUFx4f,
two scan flops and a tie cell, within 30 um of every unit's registers. The ECO
stage (flow/eco.tcl) repairs on the extracted parasitics with explicit edits
and routes only the nets that it changed; on failing inputs made by shortening
core_clk it took setup from -6.7 to +5.0 ps (R25) and from -9.3 to +5.0 ps
(R27).

Scripts and patches that the build no longer runs stay in runs/, each with the
commit at which it applies:

| file | what it does | applies at |
|---|---|---|
| runs/r32_eco_hold_trial.patch | the ECO stage's hold repair at SS, now part of flow/eco.tcl | flow/eco.tcl of 4a0f50d |
| runs/r23_scan_walk.patch | attempt 3 of the chain order along the tree (run R23) | flow/scan.tcl of ad6b48b |
| runs/r14_eco_incremental.tcl | the first ECO with explicit edits, on R08's final database (run R14) | 2440388 |

## Using it

Tools needed: `signoff` (the project's sign-off command, which alone decides
sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench and the reciprocal bench with coverage and mutants, revision 2's patched bench, four-state reset check, flow through global placement, early sign-off, floorplan and slice checks with their bad inputs, scan shift |
| `make bench` | `signoff run` of lock, design and bench |
| `make place` | synthesis, floorplan, power grid, scan, slices, global placement |
| `make groute` | clock tree, then global routing with repairs (5_1_groute.odb) |
| `make signoff RUN=name` | the full flow from a clean checkout through detailed routing, the ECO stage and GDS, the hand-off views and the placement picture, then `signoff run` with every check and the project's own checks (floorplan and cells as placed, SLVT share, spare sets and scan chains on the final database, slices on the routed database, scan shift and clock report on the final database, the timing models against flat timing, the own checks' bad inputs including the routed ones, four-state reset check); then `make eco-signoff` for revision 2; the run's name goes into the views' manifests |
| `make eco-layout` | revision 2: the patches of eco/ applied to a copy of the sources under build/eco/rev2, its synthesis, the spare mapping and the route of the changed nets on the base's final database, GDS, views and placement picture |
| `make eco-signoff` | `make eco-layout`, then `signoff run signoff/inquiline_aq_eco.toml` and the own checks on the changed layout and the patched RTL |
| `make eco-bench` | `signoff run` of lock, design and the patched bench of revision 2 |
| `make views` | hand-off views: abstract, timing models per mode (func, shift) and corner (SS, FF), netlist, SPEF, GDS, SDC, the list of spare cells, placement listing, mask layer digests, manifest with the run's name (`RUN=name`), commit, tools and machine |
| `make release-views RELEASE=1.3.2` | the views of the base and of revision 2 copied into views/RELEASE for committing; both configurations' [[rebuilt]] entries hold every rebuild to them |
| `scripts/repeat_stage.sh STAGE START OUT 3 8` | runs the place, cts or groute stage three times side by side from one build folder, with a database after each step, and compares each step's placement listing, netlist and guides |
| `scripts/tool_versions.sh THREADS` | tool versions, CPU model, cores and thread count, as the manifests and run records give them |
| `make clock-report` | clock arrivals, skew, branch offsets, slew at every tree pin and buffer counts, at SS and FF in both modes |
| `make compare-views` | each timing model against flat timing of the same database, for every port group and every port, in both modes at SS and FF (`make eco-compare-views` for revision 2) |
| `make eco-trial ROUTED=folder` | the ECO stage on a copy of a routed build's database, under scratch constraints with core_clk shorter by `ECO_TRIAL_SHORTER` ps (20 unless set), with its figures and a net-by-net wire comparison |
| `scripts/hold_diagnosis.tcl` | every hold cell of a database by the path it repairs (run R20) |
| `scripts/hold_estimates.tcl` | each stage's hold and setup estimate against the extracted slack, for the repair margins (run R20) |
| `scripts/power_groups.tcl` | the power check's figure split into clock network, registers, logic and SRAMs, with the spare cells' share |

`build/` holds every output and is not committed. Stages rerun when the content of
their inputs changes.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, records, ring and registers
- doc/verification.rst: model, bench runs, coverage, mutants and the project's own checks
- doc/design_review.rst: faults found in the plan and their fixes
- doc/integration.rst: hand-off views, outline, pins, supply, clocks and test
- runs/: the table of runs and a record of each run that decided something
- views/1.3.2: the released views of the base and of revision 2, which every rebuild must give again
- views/1.3.1: release 1.3.1's views, kept as its record and as the input of a fault case of the comparison of the models

## Open items

signoff/pending is absent: nothing stands open under the sign-off command. What
remains open:

- Hold at FF is +4.87 ps (R34), inside the 8 ps uncertainty. A top that reads
  the block flat should leave the few ps that flat timing across a hierarchy
  can cost.
- The stages were repeated three times from one checkpoint and clean runs
  compared on one machine at 8 threads only. Another thread count or another
  CPU was not tried, and the committed views hold every rebuild to this
  machine's result.
- The flow's repair stages read the constraints with both corners loaded, so
  the register at the mean arrival that they count port budgets from differs
  from sign-off's by a fraction of a ps (R32). The ECO stage, which reads them
  as sign-off does, makes up for it on the extracted database.
- The flow repairs timing in func mode only. Shift mode's hold paths are the
  same register-to-register paths and are repaired there, and sign-off judges
  shift mode in full; the project's own shift-mode timing is the clock report
  and the comparison of the models.
- The comparison of the models checks each group's worst slack and whether each
  port has a path, not each port's slack. Its fault case compares release
  1.3.1's shift-mode models with flat timing of the current layout, which has
  the ECO stage's hold cell, since release 1.3.1's own database is not rebuilt.
- Revision 2's bench times dropped beats only from an empty input queue and
  starts each write from an idle node, so the queued latency (3 + p edges, p
  including a wait at the head of the input queue) and the one-edge-late
  request after a finished access (review rows RV2-1 and RV2-2) are specified
  but not timed. The sweeps ran at the ring run's clock phase only. The
  four-state reset check samples the ports, not STATUS.
- The bench holds pix_tready low for 256 to 300 cycles after a core reset, not
  to the 261st or 262nd edge that the interface note gives, so one mutant
  survives there (doc/verification.rst). The bound on how long an offered beat
  waits (1,732 cycles, interface note, section Flow control) is derived from
  the plan's figures and is not checked by the bench. Nor is the access time
  of the ring node (5 or 6 ring_clk cycles): the bench repeats a request every
  cycle and accepts up to 60 repeats. It polls with one requester at a time.
- No drawn mutant landed in revision 2's new logic. 14 mutants of it made by
  hand were each caught by the bench, on a scratch copy outside make.
- The spare mapping (eco/map_spares.tcl) is written for this change: it finds
  its nets from named registers and checks the cells that drive them, and it
  stops on a database of another structure. It computes no patch from an
  arbitrary netlist.
- The router checks no corner spacing against special wiring, so the metal
  change holds the other nets as routing blockages (R28). The flow's own ECO
  stage (flow/eco.tcl) still lets the router rewire neighbouring nets (2,332 on
  R27), which a repair of base layers allows but a metal-only change does not.
  The Python database calls of OpenROAD crashed at random (signal 11) while the
  copy was made, so it is made as DEF text.
- The core_clk tree keeps its 10 levels, and the free registers' tree and the
  clock gates' tree part at the clock pin, so paths between them get no
  pessimism back (R20). Most of the 908 hold cells sit on such paths.
- The ECO stage's setup edits were shown on two failing inputs, each made by
  shortening core_clk (R25 on R22, R27 on R26), and its hold repair on the
  databases of R32, R33 and R34 (one cell each). Its slew and capacitance repair and its
  buffering of a path net's side loads have not met an input that needs them.
  It scores a change by the endpoint that it repairs, so it can miss an edit
  that serves several endpoints (R25).
- The routed fault cases (the clock report's slew and shift-mode cases, the
  comparison against release 1.3.1's models) need the routed database, so they
  run in make signoff (check-faults-routed) and are listed as not run in CI.
- RTL comparison: 11 of 27,702 compare points rest on 20,000 random cycles
  rather than a proof (block-sum beat sums).
- DRC ran on 48 of the die's 240 windows, as the command draws them.
- The reciprocal bench (tests/reciprocal, doc/verification.rst) came after R34,
  so its runs are in CI's coverage and mutant checks but in no make signoff yet.
  The sign-off command does not count it at a release, and it does not run on
  the netlists.
- Mutant survivors and their reasons are listed in doc/verification.rst.
