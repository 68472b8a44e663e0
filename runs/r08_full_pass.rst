R08: first full pass from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone, from synthesis
to GDS with the ECO stage, then every check of the sign-off command. The clone
started at 7d00717 and took 22b680b (ECO fanout count) and 3a59fbd (shift reset
constraints) before the ECO stage ran, so the run stands for the flow and
constraints of 3a59fbd. The outline was already fixed at 190.458 x 119.07 um.

Stage times at 8 threads: synthesis 1 minute, floorplan to global placement 6,
clock tree 3, routing 72, finishing 1, ECO 60 (59 of them a new detailed route),
GDS 1, sign-off 13.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - notes
   * - global placement
     - -33.8 ps (ideal clocks)
     - not timed
     - 48,112 cells, 55.83%
   * - clock tree
     - +8.7 ps
     - -0.6 ps
     - 4,048 hold buffers; core_clk insertion 281 to 409 ps
   * - global route
     - +6.7 ps
     - +6.9 ps
     - no overflow
   * - detailed route (6_final)
     - -29.9 ps, TNS -156 ps
     - +3.4 ps
     - 0 router markers, 323,411 um of wire, 112 slew misses extracted
   * - ECO (6_eco)
     - -66.2 ps, TNS -1,172 ps
     - +4.0 ps
     - 0 router markers

The setup misses all start at ``u_front.u_ingest.stage_q[3]``, which steers every
edge lane. Placement buffered it into one BUFx24 net of 137 pins over 28 x 32 um.
Extracted, its far pins see 400 ps of slew against the 320 ps limit, and the next
buffer alone takes 186 ps:

.. code-block:: text

   37.44  418.60 v place4891/Y (BUFx24_ASAP7_75t_SL)
  185.70  604.30 v place4885/Y (BUFx16f_ASAP7_75t_SL)
   ...
  -29.89   slack (VIOLATED)   u_front.g_lane[4].u_lane.gradient_y_q[10]/D

The ECO stage saw the 112 extracted slew misses, but its repairs ran on
wire-load models (EST-0027, since the script estimates no parasitics after the
incremental global route) and found only 3. Setup repair by resizing and
cloning reached +6.0 ps on those models, and the new detailed route then read
-66.2 ps extracted.

Sign-off
--------

``SIGNOFF FAIL``: 24 checks passed, 5 failed, 5 not applicable (frozen, antenna,
rebuilt, levels, record).

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.066155 ns, stage_q[3]/QN to g_lane[1].low_term_q[17]/D; 38 of 18515 endpoints
   FAIL  electrical   slew/func/SS: 61 pins over; worst clone10011/A 0.3667 ns (at most 0.32)
   FAIL  drc          rule/M7.W.2: 110 of 'Max. horizontal width of M7 : 640nm' at (133.38, 74.93)
                      rule/V8.S.1-2: 362 of 'Min. spacing between V8 : 57.nm' at (29.73, 11.88)
   FAIL  routing      pending/shorts: nothing fails under the pending row: remove the row
   FAIL  parasitics   pending/*: nothing fails under the pending row: remove the row
   PASS  ir           drop/VDD 1.396 % (at most 3), drop/VSS 0.859 %
   PASS  power        42.97 mW on the run test=workload, mode func, corner TT

Hold passed in both modes at every corner (+4.0 ps at FF), so the four earlier
pending rows (hold in func and shift, the M8 short, the port nets without
parasitics) were cleared by the changes of 52cfafa and now fail only as stale
rows. Gate-level simulation (24 of 24), equivalence, the RTL comparison (11 of
27,588 compare points on 20,000 random cycles rather than a proof), crossings,
LVS (metal traced to cell pins, no device extraction for ASAP7), clocks, coverage
and mutants passed. DRC ran on 48 of 240 windows. The IR drop is fed over all
28 VDD and 29 VSS M9 straps, and the SRAM powers are those of the specification,
so power and IR are estimates.

Both DRC rules are in the power grid. The M8 to M9 arrays of the M8 straps stood
beside the single V8 cut of each rail stack under them, and the SRAM stacks
carried 14-column arrays whose M7 landings were 1.6 um across a vertical layer.
On a layout of the grid alone (floorplan and grid, no cells), the deck gives 242
and 477 markers with the old script and none with the fix of 31deb0d at seeds 1
and 2.

Own checks
----------

The target's own checks did not run inside it: the clone had been updated during
the run, and the first of them, through a sub-make, started to rebuild placement
under the new stage stamps. It was stopped before it wrote anything, the
databases were checked unchanged, and the checks were run by hand on the run's
databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, utilization and cells as placed (3_place)
     - all within target: 55.83%, 48,112 cells
   * - SLVT share (6_eco)
     - 661 of 56,185 cells, 1.2%
   * - slices on the routed database (6_eco)
     - every slice register in its column and bit order
   * - scan shift (6_eco)
     - 8,926 flops in 8 chains, 11 passes
   * - four-state reset check
     - 708 samples, none unknown

Clock-pin slew is judged by the command's clocks check (58.0 ps at TT against
60 ps); the constraints set no clock-path slew limit of their own.

Fixes that followed: the ECO stage repairs slew and capacitance with margins
(R09), and the same margins at global route plus the grid fix go into the next
full pass.

.. image:: r08_routed.png
