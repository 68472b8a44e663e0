# Inquiline-AQ

Inquiline-AQ is the adaptive quantization engine of the video transcoding SoC. It
takes luma frames on an 80-bit AXI4-Stream (eight 10-bit samples a beat), forms
the Sobel edge energy and the variance of every 16x16 block, turns each block's
activity into a 9-bit log value, and after each frame searches a histogram of
those values for the QP offset that keeps the frame within its QP budget. Block
and decision records leave on a 32-bit AXI4-Stream. A register ring programs a
context for each of sixteen streams. It is one flat block on ASAP7 with six SRAMs,
closed at 1.125 GHz.

![Routed layout of run R29, revision 2](runs/r29_routed.png) ![Placed cells of run R29 by unit, the spares that revision 2 uses in black](runs/r29_placed.png)

The placement picture colours the cells of the same database by unit: edge
lanes red with their slice columns yellow, ingest magenta, block sums cyan,
activity, log, histogram and search control dark magenta, candidate lanes
green with their slice columns yellow, records blue, context and ring dark
green. The spare cells are white, and the 11 that revision 2 uses are black
inside their sets. The six SRAMs are the hatched boxes. Hold cells and the
clock tree are left grey.

**Status: release 1.3.1 is not signed off.** Its base, release 1.2.1
(release 1.2's RTL and constraints built by a flow that now gives the same
layout on every clean build), is signed off with every own check. Revision 2 made
on that base misses hold at SS by 0.21 ps, on a scan input whose margin in the
base is +0.37 ps, so its configuration failed the slack check in R31 (the
miss now stands in signoff/pending, which makes it SIGNOFF OPEN). Release 1.3
(9fde45a, run R29) stays the signed-off revision 2, made on R29's rebuild of
release 1.2. The views of both layouts of release 1.3.1 (netlists, abstracts,
timing models, SDCs, spare lists, placement listings and mask layer digests)
are committed under views/1.3.1 from run R30, and both sign-off
configurations hold every clean rebuild to them. One `make signoff RUN=R31`
from a clean checkout of 5196768 (run R31) rebuilt both layouts, and the
rebuilt check passed for both. A change of the ECO stage that repairs that
hold miss was tried on R30's database (run R32) and is not yet in the flow.

Revision 2 adds STATUS bit 2, set when a pixel beat is dropped because no frame
is open, and reads ID 0x41510200 (revision field 2). It is a metal-only change:
cells, places, fill, pins and the clock tree are the base's, 11 spare cells
take the new logic, and only the 28 nets whose pins moved are routed again, on
M2 to M4.

Earlier layouts cannot be rebuilt exactly. Releases 1.0 (ee9a890, run R18), 1.1
(ad6b48b, R22), 1.2 (8b08c49, R26) and 1.3 (9fde45a, R29) were placed with the
placer's optimize_mirroring, which flips one cell or the other of a pair of
equal nets depending on memory addresses, so a rebuild of any of those commits
can flip different cells and part from there (shown for release 1.2 only).
R29's rebuild of release 1.2 differs from R26's in the orientation of four port
buffers after placement, and from there in 55 hold buffers at global route
against 51, setup +27.3 ps against +35.7 ps and 906 hold cells against 902.
Release 1.3's cells, places, fill, pins and clock tree are therefore those of
R29's rebuild, not of the layout released as 1.2.

## Targets and measured results

Every figure is of revision 2 as released in 1.3 (run R29, 9fde45a, `make
signoff` from a clean clone), the last revision 2 signed off, unless the row
names another run. Release 1.3.1's figures are in its section below;
runs/index.rst has every run. SRAM timing and power rest on typical-only views, so those
figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV | 888.89 ps | setup +27.3 ps at SS; +172.6 ps at TT, +229.7 ps at FF | R29 (9fde45a) |
| hold, uncertainty 8 ps | clean at SS and FF | +1.3 ps at SS, +3.4 ps at FF, in func and shift | R29 (9fde45a) |
| ring clock | 5 ns | met | R29 (9fde45a) |
| scan shift at 100 MHz | clean | setup +735 ps at SS, hold +1.3 ps | R29 (9fde45a) |
| port budgets (pixel 355 ps, record 445 ps, ring 2.25 ns) | met | met; port registers within 18.5 ps of the mean arrival at SS (at most 44.4 ps) | R29 (9fde45a) |
| cells as placed | about 48,000 | 48,806 before the clock tree and 552 spare cells (12 candidate lanes); 51,322 routed and the spares, 11 of which revision 2 uses | R29 (9fde45a) |
| utilization | 56% | 56.08%, 56.39% with the spare cells | R29 (9fde45a) |
| outline | 1.6:1, fixed at RTL freeze | 190.458 x 119.07 um die | R29 (9fde45a) |
| routing layers | M1 to M7 signals, M8 and M9 power | as specified; 0 router markers; revision 2 changes M1 to M4 and V1 to V3 only | R29 (9fde45a) |
| slew, capacitance | Liberty's limits | met | R29 (9fde45a) |
| clock tree slew | the clocks check's 60 ps at register pins at TT; the project's 60 ps at every tree pin at SS and FF in both modes | 47.6 ps at TT; every tree pin within 51.0 ps at SS and 47.3 ps at FF | R29 (9fde45a) |
| core_clk insertion and skew (own clock report) | port registers within 30 ps of the mean | SS 259 to 365 ps, mean 305 ps, 41.3 ps from 2nd to 98th percentile, port registers within 18.5 ps; FF 155 to 220 ps, mean 183 ps | R29 (9fde45a) |
| ring_clk insertion and skew (own clock report) | port registers within 30 ps of the mean | SS 140 to 148 ps; FF 81 to 86 ps | R29 (9fde45a) |
| DRC | no class of error beyond a stock block's | 0 outside the rules that stock blocks break (48 of 240 windows; a second draw on R15 also 0) | R29 (9fde45a), R15 (edd9310) |
| LVS | clean | pass (metal traced to cell pins) | R29 (9fde45a) |
| SLVT share | at most 35% | 1.6% (809 of 51,874 cells) | R29 (9fde45a) |
| static IR drop | at most 3% per rail | VDD 1.38%, VSS 0.88%, fed over the M9 straps (estimate) | R29 (9fde45a) |
| power | (no limit) | 43.75 mW at TT on the workload, 26.6 mW of it in the SRAMs (estimate); revision 2 adds 0.2 uW | R29 (9fde45a) |
| frame cycles, back-to-back 512x256 | 16,384 | 16,384 | R29 (9fde45a) |
| decision latency | at most 900 cycles | 570 | R29 (9fde45a) |
| bench, coverage, mutants | all pass | 12 of 12 runs, also on both netlists; 99.8% lines, 99.7% branches; 30/30 and 19/20 mutants | R29 (9fde45a) |
| slices in their columns after routing | every sliced register | all 1,882 slice registers in 8 ingest and 12 candidate columns | R29 (9fde45a) |
| scan chains | 8, flushed | 9,010 flops (46 spare flops among them, 2 now in use) pass the shift simulation on the final database, in the order that the tree stage recorded | R29 (9fde45a) |
| four-state reset check | no control output unknown | 708 samples, none unknown, on the patched RTL | R29 (9fde45a) |
| timing models against flat timing | agree | within 1.9 ps in every port group, SS and FF, both modes (release 1.2's views); the same for release 1.3.1's revision 2 (R30) | R26 (8b08c49), R30 (1a7728c) |

## Release 1.3.1: a flow that rebuilds the released layout

R26 and R29 built the same commit content and parted at placement, where four
port buffers came out with the opposite orientation. The placer's
optimize_mirroring visits nets from a hash table keyed by their addresses and
sorts them by length with an unstable sort, so among nets of equal length the
order, and with it which cell of a pair is flipped, follows the memory layout
of the process. Run three times side by side from one database, the old
placement stage gave three different placements (4 and 11 instances apart).
flow/mirror.tcl now flips cells for wire length in an order that the design
fixes (longest net first, then by name), at placement and after the clock
tree. It flips 12,493 and 13,964 cells, where the command flipped 12,492 or
12,493 and 13,963. scripts/repeat_stage.sh then ran the placement, clock tree
and global-route stages three times each from one checkpoint at 8 threads, and
every step (listing, netlist and guides) and every database came out
identical. Two clean runs, R30 and R31, gave byte-identical databases from
synthesis to the ECO stage's, so detailed routing and finishing repeat too, and
R31's views equal R30's. runs/r30_repeatable_flow.rst has the evidence, and
runs/r31_routed.png and runs/r31_placed.png show R31's base. The runs record
the versions of Yosys, OpenROAD, OpenSTA, KLayout, Verilator and Icarus
Verilog, the CPU and the thread count (scripts/tool_versions.sh), and so does
each views manifest. R26 and R29 recorded none of these.

The views that show which layouts were released are committed under
views/1.3.1/base and views/1.3.1/revision_2 (`make release-views`, from R30):
netlist, abstract, the four timing models, both SDCs, the spare list with the
spares in use marked, a placement listing of every instance
(scripts/place_listing.tcl) and a digest of each mask layer's shapes in the
GDS (scripts/gds_digest.py). Each names the script that wrote it; the
manifest, which is not compared, names the run, the commit, the revision and
the tools. Both configurations list them under [[rebuilt]], so a clean build
passes only if it gives these views again. With the base's rebuilt check
passing, the [frozen] start of the metal-only change is the released base.

Revision 2 on the base misses hold at SS. The worst hold path is a scan input
(scan_in[5]) into a context flop's scan input, whose budget counts from the
register at the mean clock arrival. It holds by +0.37 ps in the base; the
metal change moves clock arrivals by fractions of a ps, sign-off then takes
another register 0.6 ps earlier, and the path misses by 0.21 ps. The ECO stage
had read the constraints before the parasitics, which chose a register that
read the worst hold at SS as +9.6 ps, and it judged hold only at FF, so it
left the path alone. Run R32 tried the stage with both fixed
(runs/r32_eco_hold_trial.patch) on R30's database: one hold cell, hold at SS
+23.4 ps in the base and in revision 2, setup +36.2 ps, hold at FF +4.87 ps.
It changes the base layout, so it waits for clean runs of its own and new
views.

Targets of release 1.3.1, each from the run and commit in its last column (all
at 8 threads on an AMD EPYC of 15 cores; R32 is the trial of the repair):

| figure | release 1.3 (R29, 9fde45a) | release 1.3.1 | run (commit) of release 1.3.1's figure |
|---|---|---|---|
| placement, clock tree and global-route stages, three times from one checkpoint | not tried; R26 and R29 part at placement | identical at every step and byte for byte (repeats on R29's and R30's checkpoints) | repeats at d196282, place and global route from R29's build, clock tree from the first place repeat; old flow at f92acda |
| two clean builds of one commit | R26 and R29 differ from placement on | R30 and R31 byte-identical from synthesis to the ECO stage's database | R30 (1a7728c), R31 (5196768) |
| clean rebuild against committed views | no views committed | `rebuilt` passes for both configurations (R31 against R30's views, 11 of 11 items each) | R31 (5196768) against R30 (1a7728c) |
| sign-off of the base | SIGNOFF PASS, every own check (R26; R29's rebuild) | SIGNOFF PASS, 30 passed, every own check (R31) | R31 (5196768) |
| sign-off of revision 2 | SIGNOFF PASS, every own check | SIGNOFF FAIL: slack, hold -0.21 ps at SS; 30 other checks and every own check pass (R31) | R31 (5196768) |
| cells added, removed, moved, resized; nets changed and rerouted; masks changed | 0 each; 28 and 28; M1 to M4, V1 to V3 | 0 each; 28 and 28; M1 V1 M2 V2 M3 V3 M4, M5 and up (M8 and M9 among them) kept (R31) | R31 (5196768) |
| setup at SS, hold at SS and FF (extracted, both modes) | +27.3, +1.3, +3.4 ps | base +36.5, +0.37, +4.15 ps; revision 2 +36.5, -0.21, +4.16 ps (R31) | R31 (5196768) |
| new paths of revision 2 (setup at SS, hold at FF) | +318.8 and +13.9 ps at worst | +312.3 and +14.9 ps at worst, resp_data_q[2] (flat timing on R30) | R30 (1a7728c) |
| timing models of revision 2 against flat timing | not run | every port group, both modes, SS and FF: the models read at most 1.9 ps more slack (R30) | R30 (1a7728c) |
| power split | not run on R29 | base 43.751 mW: clock 5.125, registers 5.688, logic 6.367, SRAMs 26.572 mW, spares 0.063 mW; revision 2 +0.5 uW, the same in every group (R31) | R31 (5196768) |
| tool versions, CPU model, thread count in the record and manifest | not given | given (R30, R31 records; views/1.3.1 manifests) | R30 (1a7728c), R31 (5196768) |
| review rows RV2-1 and RV2-2 timed by the bench | not timed | not timed: the patched bench is release 1.3's, unchanged | (no run) |

runs/signoff.csv holds both configurations' figures from R31 (ed5e863).
`signoff run --release` on R31's build at that commit gives `SIGNOFF PASS
inquiline_aq: 31 passed` with the rebuilt and record checks, and `SIGNOFF FAIL
inquiline_aq_eco: 31 passed; failed: slack` for revision 2. The base's own
checks and revision 2's all passed in R31 (runs/r31_release.rst).

## Release 1.3: revision 2 as a metal-only ECO

The change, its review and its latencies are in the interface note (sections
Register map, Revisions and Dropped beats) and the design review (rows RV2-1 to
RV2-4). The RTL and bench changes are patches (eco/rtl.patch, eco/bench.patch)
that make applies to a copy of the sources under build/eco/rev2 and synthesizes
with the release's own script. eco/map_spares.tcl lists the registers that the
resynthesized netlist adds, finds the nets that the change needs from named
registers, and maps the logic onto the nearest free spares of core_clk sets
(the plan, section Metal-only ECO). eco/route_changed.py routes only the
changed nets, in a scratch copy where every other net's wires are routing
blockages, and copies their new wires into the database (run R28 gives the
trials). signoff/inquiline_aq_eco.toml signs the result off with the same locked
limits and a [frozen] table whose start is release 1.2's rebuilt database.
Every figure of the table below is from run R29 (9fde45a) unless it names R26
(8b08c49).

| figure | release 1.2 | release 1.3 (revision 2) |
|---|---|---|
| sign-off of release 1.2's configuration | SIGNOFF PASS, every own check (R26); the same on the rebuilt database (R29) | |
| sign-off of revision 2 | | SIGNOFF PASS with frozen, equiv and rtl on the patched design, every own check (R29) |
| cells added, removed, moved, resized | | 0, 0, 0, 0 |
| spare cells used | 0 of 552 | 11 of 552: 5 in ingest1, 4 in block_sums3, 2 in context1 (integration notes, section Spare cells and ECOs); 541 left |
| nets changed by the patch, nets rerouted | | 28, 28; masks changed M1, V1, M2, V2, M3, V3, M4; V4 to V9 and M5 to M9 kept |
| setup at SS, hold at SS and FF (extracted, both modes) | +27.3 ps, +1.8 ps, +3.4 ps (R29's rebuild; R26 had +35.7, +2.3, +2.6) | +27.3 ps, +1.3 ps, +3.4 ps |
| new paths (setup at SS, hold at FF) | | +318.8 ps and +13.9 ps at worst (resp_data_q[2]); R29's table in runs/r29_release.rst |
| hold cells | 906 (R29's rebuild; 902 in R26) | 906 |
| bench, gate simulation, coverage, mutants | pass | pass on revision 2; the patched bench fails on release 1.2's netlist (fault case) and RTL |
| scan chains | 9,010 flops shift | the same chains and order; shift passes on the ECO database |
| clock tree pins, IR drop, power | 50.9 / 47.2 ps, 1.38%, 43.75 mW (R29's rebuild) | 51.0 / 47.3 ps, 1.38% / 0.88%, 43.75 mW (+0.2 uW) |

R29's rebuild of release 1.2 is not bit-identical to R26's: the two databases
part at placement, where four port buffers were flipped the other way (run
record R30), and the repair at global route then inserted 55 hold buffers
against R26's 51, so its figures differ by a few ps (above). Both pass. The
worst hold at SS, the scan input of chain 5 into a context flop, lost 0.5 ps
with the change (+1.8 to +1.3 ps). Its path is not changed; R31 showed that
such a port path moves when sign-off takes another register at the mean clock
arrival as reference, and that is the likelier cause here than the coupling
of a new wire, which this record first gave. Both configurations' figures are recorded in
runs/signoff.csv from R29 (706783d; R31's replaced them in ed5e863), and `signoff run --release` passed on R29's
build at that commit for both (`SIGNOFF PASS inquiline_aq: 30 passed`,
`SIGNOFF PASS inquiline_aq_eco: 31 passed`, the record check included).

## Release 1.2: spare cells and the ECO stage

A set holds 20 gates of the kinds that a change of about 20 gates and 2
registers needs, a BUFx4f, two scan flops and a tie cell (the plan, section
Spare cells). flow/spares.tcl places the sets after global placement, by
query of the unit regions, so that every unit's registers have a set of their
clock domain within 30 um. The sets keep 6 um from an SRAM's pin side, where
two sets in front of LB1 cost 60 hold cells at global route (run R24). Their
inputs are tied, their outputs open, and no repair touches them. The spare
flops take a leaf of their domain's tree and sit on the scan chains, so that
a change that uses one alters no clock net and no chain. The generated list
goes with the views (views/inquiline_aq_spares.txt).

The ECO stage (flow/eco.tcl) now repairs on the extracted parasitics with
explicit edits, routes only the nets that it changed, and keeps the tree's
non-default rule on every clock net. R26's routed database passes, so it went
through unchanged. On a failing input made from R22's by `make eco-trial`
(core_clk 20 ps shorter in scratch constraints) it took extracted setup from
-6.7 to +5.0 ps with one edit and four nets routed again, hold unchanged at
+5.3 ps (run R25). R26 still passes with core_clk 20 ps shorter (+15.7 ps, and the stage
changed nothing), so its trial shortens it by 45 ps: setup went from -9.3 ps
(TNS -102.7 ps) to +5.0 ps with 73 threshold and size swaps and 283 nets
routed again, hold +2.6 to +2.5 ps, every clock net keeping its rule (run R27).

The clock report now holds every pin of the trees to 60 ps, and the tree stage
splits a long net behind a BUFx16f in two where a load still sees 50 ps
(R24). Power is split with scripts/power_groups.tcl on the sign-off power
check's own parasitics and activity, run on each release's build after make
signoff. The ECO rows name their trial runs: R25 on R22's database with the
stage as committed in f653c3a, R27 on R26's with 8b08c49's stage and
e2680ba's trial script.

| figure | release 1.1 (R22, ad6b48b) | release 1.2 (R26, 8b08c49) |
|---|---|---|
| sign-off | SIGNOFF PASS, every own check | SIGNOFF PASS, every own check |
| spare cells | none | 23 sets, 552 cells, 67.4 um2 (0.88% of the placed cell area), in every unit region |
| setup at SS, hold (extracted, both modes) | +13.3 ps, +5.3 ps | +35.7 ps; +2.3 ps at SS, +2.6 ps at FF |
| hold cells in the final database | 918 | 902 (at most 1,000) |
| routed cells without the spares | 51,304 | 51,320 (+0.03%) |
| utilization without, with the spares | 56.07% | 56.08%, 56.39%; outline unchanged |
| power at TT on the workload | 43.54 mW | 43.75 mW, 0.06 mW of it in the spares |
| of it clock network, registers, logic, SRAMs | 4.98, 5.63, 6.35, 26.58 mW | 5.12, 5.69, 6.36, 26.58 mW |
| clock tree pin slew at SS and FF | register pins 51.6 and 47.6 ps; a tree pin 59.2 ps at SS | every tree pin within 51.9 and 48.5 ps |
| ECO stage on a failing input | repairs on estimates | extracted setup -9.3 to +5.0 ps and hold +2.5 ps on R26 with core_clk 45 ps shorter (R27); -6.7 to +5.0 ps and +5.3 ps on R22 with 20 ps (R25) |

R22's worst setup path reads +48.0 ps in R26 because the repair at global
route gave three of its cells SLVT masters. The worst hold at FF is an SRAM
write-data input that R22 served with a hold cell: its SRAM clock arrives
10 ps earlier in R26, so the repair at global route saw it pass and added
none, and extraction reads +2.6 ps. The record of run R26 gives the paths.

Release 1.1's hold recovery (R20 to R22) took release 1.0's 6,482 hold
buffers to 918 hold cells by stitching the chains again along the tree, with
a delay cell in hold repair and measured margins.

## Using it

Tools needed: `signoff` (the project's sign-off command, which alone decides
sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench with coverage and mutants, revision 2's patched bench, four-state reset check, flow through global placement, early sign-off, floorplan and slice checks with their bad inputs, scan shift |
| `make bench` | `signoff run` of lock, design and bench |
| `make place` | synthesis, floorplan, power grid, scan, slices, global placement |
| `make groute` | clock tree, then global routing with repairs (5_1_groute.odb) |
| `make signoff RUN=name` | the full flow from a clean checkout through detailed routing, the ECO stage and GDS, the hand-off views and the placement picture, then `signoff run` with every check and the project's own checks (floorplan and cells as placed, SLVT share, spare sets and scan chains on the final database, slices on the routed database, scan shift and clock report on the final database, the own checks' bad inputs including the clock report's, four-state reset check); then `make eco-signoff` for revision 2; the run's name goes into the views' manifests |
| `make eco-layout` | revision 2: the patches of eco/ applied to a copy of the sources under build/eco/rev2, its synthesis, the spare mapping and the route of the changed nets on the base's final database, GDS, views and placement picture |
| `make eco-signoff` | `make eco-layout`, then `signoff run signoff/inquiline_aq_eco.toml` and the own checks on the changed layout and the patched RTL |
| `make eco-bench` | `signoff run` of lock, design and the patched bench of revision 2 |
| `make views` | hand-off views: abstract, timing models per mode (func, shift) and corner (SS, FF), netlist, SPEF, GDS, SDC, the list of spare cells, placement listing, mask layer digests, manifest with the run's name (`RUN=name`), commit, tools and machine |
| `make release-views RELEASE=1.3.1` | the views of the base and of revision 2 copied into views/RELEASE for committing; both configurations' [[rebuilt]] entries hold every rebuild to them |
| `scripts/repeat_stage.sh STAGE START OUT 3 8` | runs the place, cts or groute stage three times side by side from one build folder, with a database after each step, and compares each step's placement listing, netlist and guides |
| `scripts/tool_versions.sh THREADS` | tool versions, CPU model, cores and thread count, as the manifests and run records give them |
| `make clock-report` | clock arrivals, skew, branch offsets, slew at every tree pin and buffer counts, at SS and FF in both modes |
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
- views/1.3.1: the released views of the base and of revision 2, which every rebuild must give again

## Open items

signoff/pending holds two rows, revision 2's hold at SS in func and shift
mode (-0.21 ps, R31), so the revision's configuration now ends SIGNOFF OPEN
rather than FAIL; nothing else stands there. On R31 the base's configuration
and every own check pass. What remains open:

- Revision 2 on the base of release 1.3.1 misses hold at SS by 0.21 ps, in func
  and shift mode, on scan_in[5] into u_context.g_stream[9].param_q[7]/SI (R31).
  The base holds the same path by +0.37 ps. The ECO stage read the constraints
  before the parasitics and judged hold at FF only, so it saw +9.6 ps and left
  the path alone. runs/r32_eco_hold_trial.patch reads them after and judges SS
  too; on R30's database it added one hold cell and gave +23.4 ps at SS in the
  base and in revision 2 (R32, slack check only). It changes the base, so
  it needs two clean runs of its own and new views before release 1.3.1 can be
  signed off. Release 1.3 (R29) is the signed-off revision 2 until then.
- Hold at FF is +4.15 ps in the base (R31), inside the 8 ps uncertainty. A top
  that reads the block flat should leave the few ps that flat timing across a
  hierarchy can cost.
- The stages were repeated three times from one checkpoint and two clean runs
  compared on one machine at 8 threads only. Another thread count or another
  CPU was not tried, and the committed views hold every rebuild to this
  machine's result.
- The flow's repair stages still read the constraints with both corners
  loaded, so the register at the mean arrival that they count port budgets
  from differs from sign-off's by a fraction of a ps (R32).
- Revision 2's bench times dropped beats only from an empty input queue and
  starts each write from an idle node, so the queued latency (3 + p edges, p
  including a wait at the head of the input queue) and the one-edge-late
  request after a finished access (review rows RV2-1 and RV2-2) are specified
  but not timed. The sweeps ran at the ring run's clock
  phase only. The four-state reset check samples the ports, not STATUS.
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
- Routed cells other than hold and spare cells: R26 has 12 more tree cells and
  20 more other cells than R22, which the spare sets' legalization and the two
  tree copies account for.
- The core_clk tree keeps its 10 levels, and the free registers' tree and the
  clock gates' tree part at the clock pin, so paths between them get no
  pessimism back (R20). Most of the 907 hold cells sit on such paths.
- The ECO stage's edits were shown on two failing inputs, each made by
  shortening core_clk (R25 on R22, R27 on R26). Its hold repair ran only in a
  repairs-only session (R25), and its slew and capacitance repair and its
  buffering of a path net's side loads have not met an input that needs them.
  It scores a change by the endpoint that it repairs, so it can miss an edit
  that serves several endpoints (R25).
- In shift mode the clock report reads slew only: OpenSTA passes no rising
  edge through a clock gate whose SE is held at 1, so the registers behind
  gates have no arrival there. The sign-off command times them.
- The clock report's fault case needs the routed database, so it runs in make
  signoff (check-faults-routed) and is listed as not run in CI.
- RTL comparison: 11 of 27,702 compare points rest on 20,000 random cycles
  rather than a proof (block-sum beat sums).
- DRC ran on 48 of the die's 240 windows, as the command draws them.
- Mutant survivors and their reasons are listed in doc/verification.rst.
- The locked cell figure (96,000) is a ceiling at twice the estimate, since
  synthesis settings alone move the count by about half. The specification's
  "about 48,000" is held by the project's own floorplan check on cells as placed
  (48,000 +- 10%).
