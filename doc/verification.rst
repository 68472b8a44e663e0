Inquiline-AQ verification
=========================

The design is checked against a bit-exact Python reference model of the interface
note. model/gen_cases.py draws the stimulus of each bench run, runs the model and
writes the stimulus and the expected records to tests/cases/. The testbench
(tb/aq_tb.sv) was written from the specification alone. It drives the ports,
acts as the ring's other nodes, and checks every record, every ring response and
the flow-control rules. Pixel data comes from the same xorshift32 hash in the
model and the bench, so the case files stay small.

Bench runs
----------

Each run is ``+test=NAME``. All twelve pass on the RTL of the last commit (about
5 s of simulation in all, 391,000 core cycles).

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
     - review cases
   * - workload
     - five back-to-back 512x256 frames from four streams at eight samples a cycle;
       prints frame_cycles and decision_cycles
     -
   * - geometry
     - widths 64 to 4096 (80, 720 and 1040 among them), heights 16 to 48, narrower
       and wider next frames, drains, 512x256 then 256x16 then 64x16, a tiny frame
       after a long one; decision latency at most 900 cycles on every frame
     - DR-2, DR-8
   * - gaps
     - random one-cycle and burst pix_tvalid gaps at widths 80 and 720, seam stalls
       over 64 cycles, junk on the pixel inputs while pix_tvalid is low
     - DR-8, DR-13, DR-15
   * - backpressure
     - rec_tready low or random across frame ends, with and without a next frame,
       across a narrowing seam and at the end of a 4096-wide frame, and low through
       a search while the next frame's blocks fill the record FIFO, so that the
       decision waits for room
     - DR-6
   * - errors
     - every frame-error kind, the positional rule, recovery, row 2176, STATUS bit 0
     -
   * - saturation
     - samples 1020 to 1023, A and L near their maximum, decisions at +16 and at -16
       with the over flag, dmax clamping, M = 511, bins 288 and 289 back to back,
       a sweep of 47 decisions each within 2 of its budget
     - DR-7, DR-12
   * - ring
     - every register and reset value, ERROR addresses, forwarding, RETRY then OK,
       a write between a read and its repeat, requests on consecutive cycles
     - DR-16, DR-17
   * - context
     - writes in mid-frame, in the seam, in the search, across a first beat, and
       while a first beat waits in the input queue
     - DR-3
   * - core_reset
     - resets while idle and in mid-frame, a full FIFO with rec_tready low, the first
       beat after the clear, RETRY during reset, resets swept across ring reads and
       writes, the test-mode reset bypass
     - DR-1, DR-4, DR-5, DR-14, DR-16
   * - ring_reset
     - ring resets in mid-traffic and swept across ring accesses, an access in the
       first cycle after
     - DR-14
   * - both_resets (seeds 1, 2)
     - simultaneous 20 ns resets at random times during traffic, then a beat and an
       access at once
     - DR-14

Figures of the workload run: frame_cycles 16,384 and decision_cycles 570 (twelve
lanes). At eight lanes decision_cycles was 837.

Reciprocal bench
----------------

Software sets R = floor(2^32 / N), which has bit 31 clear for every legal frame,
because the smallest frame holds four blocks. The register is 32 bits wide and the
mean's formula holds for any R, yet the bench runs above program no R with bit 31
set while the mean stays below 511. Those runs and their cases stay as released, so
tests/reciprocal/aq_reciprocal_tb.sv, a second bench of the same top written from
the interface note, covers this. Both sign-off configurations name it as an extra
bench (runs +seed=1 and +seed=2). The sign-off command runs it in the coverage and
mutant checks, and not in its bench check or at a release.

* It writes the contexts of nine streams over the ring, reads each back, and then
  sends twelve 64x16 frames with rec_tready low about one cycle in eight.
* For every frame it checks the order and fields of the block records, and the
  decision record's mean, offset and over-budget flag. It computes these from the
  levels in the frame's own block records and the frame's context, with the
  formulas of the interface note (section Frame decision).
* Eight frames have R bit 31 set (0x80000000, 0xC0000000, 0xFFFFFFFF and random
  words), and they carry both record parities. The bench fails if its stimulus
  would give the same mean with bit 31 cleared.

With the frame copies of R cut to 31 bits in the context unit (a scratch copy of
the sources), the coverage and mutant checks both stopped on this bench: "BENCH FAIL
frame 1 mean 0, expected min(511, (583 * 80000000) >> 32) = 291". On the unchanged
RTL, ``make ci-bench`` of commit 65eac6e passes with it, at 99.8% of lines, 99.7% of branches and
30/30 and 19/20 mutants, the same as without it.

The bench takes L from the block records rather than from the samples, uses one
frame size, makes every context write before the first frame, and does not run on
the netlists.

Coverage and mutants
--------------------

Coverage of the RTL after the change made after the freeze (see the plan's RTL
freeze section) is 99.8% of lines and 99.7% of branches (runs R16 and R18). One arm is
not reached, in the offset search:

* The default arm of the state case. state_q is reset to IDLE and every arm moves
  it to a named state, so the two unused codes of the 4-bit register occur only
  through scan shift.

The frame-end queue that coverage found unreachable was removed. In its place the
assertion ``frame_end_when_idle`` in the offset search checks in every bench run
that a frame end finds the search in IDLE. With its condition inverted, every
bench run failed on it, so the bench does evaluate it.

The bench's SRAM models (tb/sram) overwrite on a write and return the old word
on a read during a write. They are stricter than a macro on one point: rd_out
holds the word read only in the cycle after the access and reads inverted in
every later cycle, so logic that captures read data late fails the bench. With
models that held rd_out, two seed 1 mutants in the line buffer survived (the
read-done enable stuck at 1 and an inverted SRAM clock); both now fail the
both_resets runs. A scratch change that made the block sums take bank read data
one cycle late failed all twelve runs with these models and only six with the
holding ones. Every bench run, gate-level simulation, coverage and the
four-state check pass with them.

Mutants were drawn three times (the default draw and seeds 1 and 2):

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
   * - default
     - 30 of 30
     - 19 of 20
   * - seed 1
     - 29 of 30
     - 19 of 20
   * - seed 2
     - 30 of 30
     - 18 of 20

The survivors, and why no test catches them:

* previous_new_q and previous_edge_q inverted (ingest): these flops are read only
  at a launch, launches fall on one phase, and the flops reset with the phase, so
  the inverted value reads the same. No input can show the change.
* budget_q loaded at search steps 0 and 1: it is read only after step 2.
* one empty item after reset with its block and end flags at 0.
* core logic held on the raw reset (seed 2): the bench checks only that pix_tready
  stays low for 256 cycles after a core reset, not the edge at which it rises, and
  the record stream can stop one edge earlier, which the note does not forbid.

The search tests are drawn for twelve lanes. If CANDIDATE_LANES changes,
model/sweep_offsets.py redraws the decision sweep for the new count.

Own checks
----------

These cover what the sign-off command does not, and each was seen to fail on a bad
input.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - seen to fail on
   * - no control output unknown after reset (Icarus, four-state)
     - tests/xcheck/run.sh
     - the record valid flop without its reset (tests/faults/, a [[fault]] entry)
   * - scan shift through every chain, flop by flop against the recorded order
       (the tree stage's order on the final database)
     - scripts/scan_shift.py DATABASE [ORDER]
     - two flops of one chain swapped in the order
   * - floorplan, pins, macros, scan chains and layers on the placed database,
       with utilization (56 +- 1%) and cells as placed (48,000 +- 10%)
     - scripts/check_floorplan.tcl
     - nine edited databases (scripts/test_checks.sh, tests/cases/checks/)
   * - SLVT share of the cells (at most 35%), the spare sets (every set
       complete, FIRM, inputs on its tie net, outputs open, flops clocked from
       a tree buffer, a set in every unit region; a spare that a metal change
       used has no input left on its tie net and an output with a load) and
       the scan chains, traced
       as on the placed database, on the final database, whose chains the tree
       stage stitched again
     - scripts/check_final.tcl
     - every other logic cell swapped to SLVT, a spare gate removed, a spare
       gate with one input taken and its output open, and scan_out[2] cut off
       from its chain (same runner)
   * - every sliced register in its column and bit order
     - scripts/check_slices.tcl
     - moved and reordered slice flops (same runner)
   * - clock arrivals, skew, branch offsets and buffer counts, with every pin
       of the clock trees (tree buffers, clock gates, SRAM and register clock
       pins) at most 60 ps of slew, at SS and at FF in both modes on the final
       database; a register or SRAM clock pin without a rising arrival is a
       miss in either mode
     - scripts/clock_report.tcl (MODE=func or shift, CORNER=slow or fast)
     - every ring_clk tree buffer swapped to BUFx2 (38 register pins over, run R13),
       a SPEF of another database (stops on unannotated drivers), the tree
       buffer with the most tree buffer loads swapped to HB1xp67, where only
       buffer pins go over (tests/cases/checks/clock_slew.tcl), and shift mode
       read with the kit's own clock gate views, which pass no rising edge
       through a gate with SE held at 1 (7,845 core_clk and 74 ring_clk pins
       missed, runs R33 and R34). Both run in make signoff's check-faults-routed on the
       final database and are listed as not run in CI, which stops at
       placement
   * - each timing model against flat timing of the same database, in both
       modes at SS and FF: every port group's worst setup and hold slack within
       5 ps, and every port with a constrained path in both views or in neither
     - scripts/compare_views.tcl, run for the four cases by
       scripts/compare_views.sh (make compare-views, make eco-compare-views)
     - release 1.3.1's base model in shift mode at SS, which times no scan_in
       and only two scan_out (28 port checks with a path in flat timing only,
       runs R33 and R34; check-faults-routed, not run in CI)
   * - utilization and cells as placed, as figures for the two checks above
     - scripts/utilization.tcl
     - (figures only)

Revision 2
----------

Revision 2 (STATUS bit 2 for dropped beats and ID revision 2) is made as a
metal-only change of release 1.2, and its bench changes are a patch like its
RTL (eco/bench.patch beside eco/rtl.patch). make applies both to a copy of the
sources under build/eco/rev2, and signoff/inquiline_aq_eco.toml judges that copy:
the patched bench on the patched RTL, on its synthesized netlist and on the
changed layout's netlist, with coverage and mutants on the patched RTL.

* The model sets bit 2 for a beat that is not a first beat and arrives with no
  frame open, clears it with the write-one-to-clear mask 7, and returns ID
  0x41510200. The case files were generated again by the patched generator and
  go in the patch with it. Only the errors, ring and core_reset cases change,
  with the new dropped case. No expected record changes.
* Every STATUS read is compared with the model's three bits. The clear sequence
  of the errors, saturation and ring runs writes 0, 0xFFFFFFF9, 0x3 and 0x4 and
  reads after each, so a write of 0x3 must leave bit 2 and a write of 0x4 clear
  it.
* The core_reset run holds a non-first beat on the port through a core reset.
  STATUS must read 0 before pix_tready rises, and bit 2 once the beat is
  accepted and dropped.
* The ring run continues with the dropped case (``+test=ring +then=dropped``), so
  the bench keeps twelve runs. Seven segments cover drops during the bank clear,
  first beats alone (bit 2 stays 0), drops after a frame's last beat, the other
  beat of an error beat's word, an error on an odd beat, a first beat inside an
  open frame and a first beat that is itself an error. Two sweeps time one
  dropped beat from the interface note's latencies and the bench's own clock
  edges: against a write of 0x4 at offsets -2 to +2 (bit 2 reads 0 before the
  write's edge and 1 from it on, so a set wins at the same edge), and against a
  read (the read returns bit 2 up to its sampling edge and not after). Ring edges
  within 20 ps of a core edge are skipped.

The patched bench fails on release 1.2: on its RTL the errors, ring, core_reset,
ring_reset and both_resets runs fail on ID or bit 2 (6 of 12), and the sign-off
configuration's fault case runs gate simulation of the patched bench on release
1.2's synthesized netlist, which must fail. On the patched RTL all twelve runs
pass in about 6 s (401,055 core cycles), coverage is 99.8% of lines and 99.7%
of branches (the same unreached arm as release 1.2), and the three mutant draws
give the same figures and survivors as release 1.2, none in the new logic. No
drawn mutant landed in the new logic, so 14 mutants of it were made by hand
(the drop register removed or doubled, the drop stuck at 0 or 1, a clear winning
over a set, bit 2 kept through a core reset or not clearable, cleared by bits 0
or 1, read as 0, the error beat or beats with pix_tlast miscounted, a set on two
cycles). Every bench run set caught each of them. These were run on a scratch
copy and are not part of make. The sweeps were run at the ring run's default
clock phase only.

The new registers are spare flops already on the chains, so the scan shift of
the changed layout runs through them (eco-scan-shift in make signoff), and the
four-state reset check runs on the patched RTL (eco-xcheck). That check samples
the ports only, so it does not see STATUS itself.
