# Inquiline-AQ

Inquiline-AQ is the adaptive quantization engine of the video transcoding SoC. It
takes luma frames on an 80-bit AXI4-Stream (eight 10-bit samples a beat), forms
the Sobel edge energy and the variance of every 16x16 block, turns each block's
activity into a 9-bit log value, and after each frame searches a histogram of
those values for the QP offset that keeps the frame within its QP budget. Block
and decision records leave on a 32-bit AXI4-Stream. A register ring programs a
context for each of sixteen streams. It is one flat block on ASAP7 with six SRAMs,
closed at 1.125 GHz.

![Routed layout of run R18](runs/r18_routed.png)

**Status: release 1.0, signed off.** One `make signoff` from a clean checkout
of ee9a890 (run R18) gave `SIGNOFF PASS` with all 29 applicable checks passing
(setup and hold in func and shift at SS, TT and FF, slew, capacitance, clocks,
DRC, LVS, IR drop, power, equivalence, the RTL comparison, gate-level
simulation, crossings, coverage, mutants and faults), and every own check of
make signoff passed. Commit 91344df records that run and empties the pending
list, and `signoff run signoff/inquiline_aq.toml --release` passed on R18's
build at that commit (`SIGNOFF PASS inquiline_aq: 30 passed`, the record check
included). The release's hand-off views are those of R18 (`make views`), and
doc/integration.rst gives their figures. The RTL is frozen with the outline;
one change after the freeze is described in doc/plan.rst. Commits after 91344df
change the bench's SRAM models, run records, documents and the routing of the
ECO stage (flow/eco.tcl), which acts only on a database that fails and changes
nothing on R18's (R19).

## Targets and measured results

Every figure is from run R18 (ee9a890, `make signoff` from a clean clone)
unless the row names another run; runs/index.rst has every run. SRAM timing
and power rest on typical-only views, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV | 888.89 ps | setup +8.4 ps at SS; +177 ps at TT, +234 ps at FF | R18 (ee9a890) |
| hold, uncertainty 8 ps | clean at SS and FF | +0.5 ps at FF in func and shift | R18 (ee9a890) |
| ring clock | 5 ns | met | R18 (ee9a890) |
| scan shift at 100 MHz | clean | setup +731 ps at SS, hold +0.5 ps at FF | R18 (ee9a890) |
| port budgets (pixel 355 ps, record 445 ps, ring 2.25 ns) | met | met; port registers within 25.6 ps of the mean arrival at SS (at most 44.4 ps) | R18 (ee9a890) |
| cells as placed | about 48,000 | 48,800 before the clock tree (12 candidate lanes); 56,852 routed | R18 (ee9a890) |
| utilization | 56% | 56.07% | R18 (ee9a890) |
| outline | 1.6:1, fixed at RTL freeze | 190.458 x 119.07 um die | R18 (ee9a890) |
| routing layers | M1 to M7 signals, M8 and M9 power | as specified; 0 router markers | R18 (ee9a890) |
| slew, capacitance | Liberty's limits | met | R18 (ee9a890) |
| clock pin slew | the clocks check's 60 ps at TT; the project's 60 ps at SS and FF | 53.2 ps at TT; 56.8 ps at SS, 52.9 ps at FF | R18 (ee9a890) |
| core_clk insertion and skew (own clock report) | port registers within 30 ps of the mean | SS 261 to 366 ps, mean 306 ps, 36.6 ps from 2nd to 98th percentile, port registers within 16.2 ps; FF 155 to 221 ps, mean 184 ps | R18 (ee9a890) |
| ring_clk insertion and skew (own clock report) | port registers within 30 ps of the mean | SS 142 to 148 ps; FF 81 to 87 ps | R18 (ee9a890) |
| DRC | no class of error beyond a stock block's | 0 outside the rules that stock blocks break (48 of 240 windows; a second draw on R15 also 0) | R18 (ee9a890), R15 (edd9310) |
| LVS | clean | pass (metal traced to cell pins) | R18 (ee9a890) |
| SLVT share | at most 35% | 1.5% (865 of 56,852 cells) | R18 (ee9a890) |
| static IR drop | at most 3% per rail | VDD 1.29%, VSS 0.74%, fed over the M9 straps (estimate) | R18 (ee9a890) |
| power | (no limit) | 43.35 mW at TT on the workload, 26.4 mW of it in the SRAMs (estimate) | R18 (ee9a890) |
| frame cycles, back-to-back 512x256 | 16,384 | 16,384 | R18 (ee9a890) |
| decision latency | at most 900 cycles | 570 | R18 (ee9a890) |
| bench, coverage, mutants | all pass | 12 of 12 runs, also on both netlists; 99.8% lines, 99.7% branches; 30/30 and 19/20 mutants | R18 (ee9a890) |
| slices in their columns after routing | every sliced register | all 1,882 slice registers in 8 ingest and 12 candidate columns | R18 (ee9a890) |
| scan chains | 8, flushed | 8,964 flops pass the shift simulation on the final database | R18 (ee9a890) |
| four-state reset check | no control output unknown | 708 samples, none unknown | R18 (ee9a890) |
| timing models against flat timing | agree | within 2.3 ps in every port group, SS and FF, both modes; the models never read less slack than flat timing | R18 (ee9a890) |

## Using it

Tools needed: `signoff` (the project's sign-off command, which alone decides
sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench with coverage and mutants, four-state reset check, flow through global placement, early sign-off, floorplan and slice checks with their bad inputs, scan shift |
| `make bench` | `signoff run` of lock, design and bench |
| `make place` | synthesis, floorplan, power grid, scan, slices, global placement |
| `make groute` | clock tree, then global routing with repairs (5_1_groute.odb) |
| `make signoff` | the full flow from a clean checkout through detailed routing, the ECO stage and GDS, the hand-off views, then `signoff run` with every check and the project's own checks (floorplan and cells as placed, SLVT share, slices on the routed database, scan shift and clock report on the final database, four-state reset check) |
| `make views` | hand-off views: abstract, timing models per mode (func, shift) and corner (SS, FF), netlist, SPEF, GDS, SDC, manifest (`RUN=name` puts the run's name in it) |
| `make clock-report` | clock arrivals, skew, branch offsets, tree slew and buffer counts at SS and FF |

`build/` holds every output and is not committed. Stages rerun when the content of
their inputs changes.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, records, ring and registers
- doc/verification.rst: model, bench runs, coverage, mutants and the project's own checks
- doc/design_review.rst: faults found in the plan and their fixes
- doc/integration.rst: hand-off views, outline, pins, supply, clocks and test
- runs/: the table of runs and a record of each run that decided something

## Open items

Nothing stands in signoff/pending: on R18 no check of the sign-off command and
no own check of make signoff fails. What remains open:

- The release views' manifest gives commit ee9a890 but no run name, since RUN
  was not set for R18 (doc/integration.rst, Views).
- The ECO stage repairs only what fails on the extracted database and changes
  nothing on a passing one (R15, R16, R18). Since R19 it routes only the nets
  that its repairs changed: the incremental route had stopped on pins without
  an access point (DRT-1231) because the router judged the clock trees'
  read-back wiring by their non-default rule, and the stage now takes that
  rule off first. On R08's failing database it changed 82 cells and routed
  them in 15 minutes with every other wire kept, but its repairs still work on
  placement estimates and left setup at -9.1 ps; explicit edits on the
  extracted parasitics reached +16.0 ps there (R19) and are not yet in the
  stage.
- Hold repair at global route (12 ps margin) adds about 2,760 buffers on top of
  3,720 at the clock tree; 6,482 hold buffers stand in R18's final database.
- Setup at SS (+8.4 ps) and hold at FF (+0.5 ps) pass with little margin. The
  worst hold path is a pixel queue entry into a port register's scan input.
- RTL comparison: 11 of 27,702 compare points rest on 20,000 random cycles
  rather than a proof (block-sum beat sums).
- DRC ran on 48 of the die's 240 windows, as the command draws them.
- Mutant survivors and their reasons are listed in doc/verification.rst. The
  bench's SRAM models were made stricter after R18 (read data valid only in
  the cycle after an access), which catches two line-buffer mutants that
  survived before. Bench, gate-level simulation, mutants and coverage were
  run again with them on R18's netlists; the release figures are R18's.
- The locked cell figure (96,000) is a ceiling at twice the estimate, since
  synthesis settings alone move the count by about half. The specification's
  "about 48,000" is held by the project's own floorplan check on cells as placed
  (48,000 +- 10%).
