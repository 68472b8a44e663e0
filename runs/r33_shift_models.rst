R33: shift mode timed behind the clock gates, and the ECO stage's hold repair
=============================================================================

One ``make signoff THREADS=8 RUN=R33 SIGNOFF_FLAGS=--record`` in a clean clone
of 23e952b with an empty build folder, 2 h 44 min. Machine and tools as in
R30's record (AMD EPYC, 15 cores, 8 threads; Yosys 0.69+post, OpenROAD 26Q2,
OpenSTA 3.1.0, KLayout 0.30.8, Verilator 5.046, Icarus Verilog 13.0, signoff
1.6d). It built the layouts whose views are committed as views/1.3.2 (a87b5bd).

Cause
-----

The kit's clock gate (ICGx*) has three CLK-to-GCLK arcs: an unconditional one
for both edges, and two falling-only arcs with the conditions "ENA or (not ENA
and SE)" and "not ENA and not SE". When a condition holds by case analysis,
OpenSTA uses the conditional arc and drops the unconditional one. Shift mode
sets scan_enable, the SE of every gate, to 1, so the first condition holds,
only a falling edge passes, and every register behind a gate has no rising
clock arrival. The sign-off command drops that condition in its copy of the
Liberty and times those registers; the flow read the kit's files as they
stand. Release 1.3.1's revision 2 netlist with the SS libraries, ideal clocks
and the shift SDC:

.. code-block:: text

   kit's SEQ Liberty:      Warning: There are 13935 unconstrained endpoints.
                           scan_in[0], [5], [7]: no path; scan_out[0], [5]: no path
   condition dropped:      Warning: There are 6 unconstrained endpoints.
                           scan_in[0], [5], [7] and scan_out[0], [5]: paths found (scan_in[5] hold +6.4 ps, ideal clocks)

The 6 are four reset synchronizers' first stages, u_context.resp_retry_q and
bit 31 of the decision record register. In func mode scan_enable is 0, the
condition reduces to ENA, which no gate holds constant, and the same netlist
gives the same 3 unconstrained endpoints (synchronizer first stages), the same
worst slacks and the same 20 worst endpoints with either Liberty.

Release 1.3.1's shift-mode models, written from those sessions, had no arc for
scan_in[0] to [7] and for scan_out[0] to [5]. The comparison of the models
with flat timing read flat timing the same way, grouped every scan port
together and compared only each group's worst slack, so it passed. The clock
report left the gated registers out of its arrival tables in shift mode.

Fix
---

* The decompressed Liberty copies that every stage reads drop the condition
  (Makefile, SEQ libraries); the recipe fails when it finds no such arc.
* scripts/compare_views.tcl records each port's worst slack in both views and
  fails on a port that has a constrained path in one and none in the other.
  scan_in, scan_out and the test controls are groups of their own.
  scripts/compare_views.sh runs the four comparisons, and make signoff runs
  them on both layouts (compare-views, eco-compare-views).
* scripts/clock_report.tcl treats a register without a rising clock arrival
  as a miss in both modes.
* The ECO stage reads the constraints after the parasitics and judges hold at
  SS and FF, and repairs hold below its margin even when nothing fails (run
  R32's trial, now in flow/eco.tcl).

Results
-------

.. code-block:: text

   eco: extracted: setup 36.5 ps at SS, TNS 0.0 ps, hold 1.0 ps at SS, 4.2 ps at FF, 0 slew or capacitance misses
   eco: eco_hold_6443 (HB4xp67_ASAP7_75t_R) before u_context.g_stream\[9\].param_q\[7\]/SI, hold from 1.0 to 85.3 ps
   eco: round 1: setup 36.5 ps at SS, TNS 0.0 ps, hold 23.4 ps at SS, 4.2 ps at FF, 0 slew or capacitance misses
   SIGNOFF FAIL inquiline_aq (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
   FAIL  slack        36 of 38 items passed
     fail pending/hold/func/SS  nothing fails under the pending row inquiline_aq_eco:slack:hold/func/SS: remove the row
     fail pending/hold/shift/SS nothing fails under the pending row inquiline_aq_eco:slack:hold/shift/SS: remove the row
   SIGNOFF FAIL inquiline_aq_eco (not signed off): 29 passed; failed: slack, rebuilt; not applicable: antenna, levels, record

Both failures were expected. The rebuilt check compared the new layouts with
release 1.3.1's views, and 8 of 11 items differ (netlist, abstract, four
models, placement listing, layer digests; both SDCs and the spare list are
equal). Revision 2 now holds at SS, so the command failed its two pending rows.
The views were committed and the rows removed in a87b5bd, and run R34 is the
clean run of that commit.

Up to the ECO stage R33 rebuilt release 1.3.1's layout: its 6_final.odb gives
views/1.3.1/base/inquiline_aq_placement.txt line for line
(scripts/place_listing.tcl). The Liberty change leaves func timing, and with it
every repair, as it was. The ECO stage then added one HB4xp67 at (79.110,
88.290) and legalized two fill cells beside it, and routed two nets again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1 (R31)
     - base (R33)
     - revision 2 (R33)
   * - setup at SS, TT, FF (func)
     - +36.5, +173.8, +232.0 ps
     - +36.2, +174.2, +231.7 ps
     - +36.2, +174.2, +231.4 ps
   * - hold at SS, TT, FF (func and shift)
     - +0.37, +5.3, +4.15 ps (revision 2: -0.21 ps at SS)
     - +23.4, +14.3, +4.87 ps
     - +23.4, +14.3, +4.87 ps
   * - worst hold at SS
     - scan_in[5] into u_context.g_stream[9].param_q[7]/SI
     - u_back.u_histogram.g_sums[1].sum_q[0] into u_back.u_search.multiplicand_q[21]/SI
     - the same
   * - scan shift setup at SS
     - +734.5 ps
     - +734.5 ps
     - +734.5 ps
   * - cells placed (spares), hold cells
     - 51,878 (552), 907
     - 51,879 (552), 908
     - 51,879 (552), 908; 11 spares used
   * - synthesized cells, size check
     - 48,869; at most 144,000
     - 48,869 (45,952 without buffers and ties); at most 72,000
     - 46,169 without buffers and ties; at most 72,000
   * - power at TT on the workload
     - 43.751 mW
     - 43.752 mW
     - 43.753 mW
   * - frozen (revision 2)
     - 0 changes on every kept item and layer
     -
     - 0 changes on every kept item and layer; 28 nets rerouted

The power split (scripts/power_groups.tcl on R33's power check) gives clock
network 5.126 mW, registers 5.688 mW, combinational logic 6.367 mW and SRAMs
26.572 mW in both layouts, 0.063 mW of it in the spare cells.

The clock report now reads every register in shift mode: at SS core_clk
arrives between 259.8 and 368.8 ps (mean 306.2 ps, 8,825 of 8,841 registers
within 30 ps of the mean, port registers within 15.0 ps), the same as in func
mode, since the gates pass the clock alike in both. Every tree pin is within
51.4 ps at SS and 47.9 ps at FF in both modes.

The shift-mode models of both layouts give every scan_in setup and hold to its
clock and every scan_out a rising_edge arc. Against flat timing of the same
database, every group of the base and of revision 2, in both modes at SS and
FF, reads at most 2.0 ps more slack in the model and never less, and all 484
port checks (242 ports, setup and hold) have a path in both views or in
neither. Revision 2, func at SS:

.. code-block:: text

   group             setup     model    diff        hold     model    diff
   pix_in            183.8     185.8    +1.9        52.9      54.3    +1.3
   pix_tready        370.8     371.2    +0.4       108.7     110.6    +1.9
   rec_out           233.8     234.2    +0.4       114.2     116.1    +1.9
   rec_tready         69.2      71.1    +1.9        83.2      84.0    +0.8
   ring_in          2531.5    2533.4    +1.9        69.5      70.8    +1.3
   ring_out         2596.4    2596.8    +0.3        88.2      90.1    +1.9
   scan_in           325.3     327.3    +1.9        39.6      40.4    +0.8
   scan_out          335.1     335.5    +0.4       116.3     118.2    +1.9
   test_controls      none      none                none      none
   resets            794.9     795.0    +0.1        none      none

The two fault cases of check-faults-routed failed as they should:

.. code-block:: text

   clock_kit_gates: scripts/clock_report.tcl failed as it should
     MISS  core_clk: 7845 of 8847 clock pins have no rising clock arrival in shift mode, u_front.u_ingest.g_queue[3].entry_q[60]/CLK the first
     MISS  ring_clk: 74 of 184 clock pins have no rising clock arrival in shift mode, u_ring.held_addr_q[0]/CLK the first
   compare_stale_models: scripts/compare_views.tcl failed as it should
     ports with a path in flat timing only: 28

The 28 are the setup and hold checks of scan_in[0] to [7] and scan_out[0] to
[5] in release 1.3.1's base model at SS in shift mode, compared with R33's
flat timing. That flat timing is of R33's base, which has the ECO hold cell;
release 1.3.1's own database was not rebuilt for this comparison.

Every own check passed on both layouts: floorplan and cells as placed (56.39%,
56.08% without spares), the final database with 0 and 11 of 552 spares used,
slices, scan shift (9,010 flops in 8 chains), the clock report and the
comparison of the models in both modes at SS and FF, the checks' bad inputs
(17 passed) and the four-state reset check (708 samples, none unknown).

Not checked
-----------

* Revision 2's manifest names the commit as 23e952b-dirty: the base's
  sign-off run had written runs/signoff.csv (--record) before revision 2's
  views were written. The views themselves name no commit.
* The models' clock_tree_path and constraint values moved by up to a few ps
  against release 1.3.1's (the rebuilt check lists them); they were not
  compared entry by entry beyond that check.
* Shift mode was already signed off by the command in earlier releases; what
  changed is the project's own view of it, so no earlier sign-off figure moves.
