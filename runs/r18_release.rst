R18: SIGNOFF PASS with every own check passing
==============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ee9a890,
with no commit taken into the clone during the run. Against R16 it adds the
clock-driver step of the tree stage (flow/cts.tcl, CLOCK DRIVERS): every BUFx12
of the tree whose loads see more than 50 ps on the placement estimate becomes a
BUFx16f. Nine buffers were upsized, as in R17. Every other input is R16's.

Stage times at 8 threads: synthesis 1 minute, floorplan to global placement 8,
clock tree 4, global route with repairs 20, detailed route 60, finishing 2,
ECO 2 (no change), GDS 1, views 4, sign-off 17, own checks 2. An ECO study
(R19) ran beside it at 4 threads.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - notes
   * - clock tree
     - +20.0 ps
     - +2.5 ps
     - 9 clock buffers upsized; 3,719 hold buffers
   * - global route (fresh route after repairs)
     - +14.4 ps
     - +6.1 ps
     - no overflow; 2,763 hold buffers
   * - detailed route (6_final, extracted)
     - +8.4 ps
     - +0.5 ps
     - 0 router markers, 331,186 um of wire, 0 slew or capacitance misses
   * - ECO (6_eco)
     - +8.4 ps
     - +0.5 ps
     - nothing failed, so nothing changed

The worst setup path runs from an edge lane's pair register into the block
sums' energy half sum, as in R16, and the extraction read it 6 ps below the
global-route estimate. The worst hold path is a pixel queue entry into the scan
input of a port register at FF (+0.5 ps).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS inquiline_aq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  slack        setup/func/SS 0.008412 ns, u_front.g_lane[3].u_lane.pair_q[2]/QN to u_front.u_block_sums.energy_half_q[24]/D
                      hold/func/FF 0.000475 ns, u_front.u_ingest.g_queue[3].entry_q[50]/QN to u_front.u_ingest.port_q[69]/SI
                      setup/shift/SS 0.73086 ns
   PASS  clocks       slew/func/TT 53.221 ps (at most 60), u_front.u_block_sums.half_squares_q[6]/CLK
                      port_skew/func/SS/core_clk 0.025578 ns (at most 0.044444)
   PASS  drc          ran 258 rules; 22111 markers lie in 19 rules that stock blocks break too
   PASS  ir           drop/VDD 1.2886 %, drop/VSS 0.73643 % (at most 3)
   PASS  power        43.35 mW on the run test=workload, mode func, corner TT
   PASS  coverage     lines 99.809 %, branches 99.744 %
   PASS  mutants      30 of 30 caught; control 19 of 20 (survivor: previous_new_q inverted)
   PASS  faults       1 of 1 items passed

The command's notes are those of R16: the DRC deck ran on 48 of the die's 240
windows, 11 of 27,702 compare points of the RTL comparison rest on 20,000
random cycles, and power, IR drop and SRAM timing are estimates because the
SRAM views are typical only.

Own checks
----------

.. code-block:: text

   check_floorplan: all figures within their targets
   check_final: SLVT share within the limit          (865 of 56,852 cells, 1.5%)
   check_slices: every slice register in its column and bit order
   SCAN PASS: 8964 flops in 8 chains, 11 passes
   clock_report: every register clock pin within 60.0 ps   (SS, worst 56.8 ps)
   clock_report: every register clock pin within 60.0 ps   (FF, worst 52.9 ps)
   XCHECK PASS: 708 samples, none unknown
   make signoff: every check passed

Clock report figures against R16:

.. list-table::
   :header-rows: 1

   * - figure
     - R16
     - R18
   * - worst register clock pin at SS
     - 61.7 ps (sum1_q[5] of candidate lane 4)
     - 56.8 ps (half_squares_q[6] of the block sums)
   * - worst register clock pin at FF
     - 50.6 ps
     - 52.9 ps
   * - core_clk arrivals at SS (min, mean, max; 2nd to 98th percentile)
     - 262.3, 307.2, 365.3; 36.3 ps
     - 261.3, 305.5, 365.6; 36.6 ps
   * - core_clk arrivals at FF
     - 155.8, 184.3, 220.2; 23.0 ps
     - 155.2, 183.7, 220.6; 23.5 ps
   * - core_clk port registers from the mean at SS
     - 21.3 ps
     - 16.2 ps (own report), 25.6 ps (the command's port skew)
   * - hold buffers (tree stage, global route; final)
     - 3,753 and 2,705; 6,458
     - 3,719 and 2,763; 6,482
   * - setup at SS, hold at FF (extracted)
     - +24.4 ps, +1.0 ps
     - +8.4 ps, +0.5 ps

The stronger drivers cleared the gated branch's leaf slew. Setup lost 16 ps
against R16 with the same placement inputs. The tree stage's 9 upsized buffers
change the clock arrivals by a few ps, and the repairs at the tree stage and
global route then took other paths (global route read +14.4 ps against R16's
+19.2). Hold buffers are counted on the databases (cells named hold and a
number): the resizer's own message at global route reported 1,928 insertions
where 4_cts.odb holds 3,719 and 5_1_groute.odb 6,482. The lost setup is within
the 2% band that the sign-off record allows (17.8 ps), and runs/signoff.csv now
holds R18's figures.

Timing models against flat timing
---------------------------------

scripts/compare_views.tcl was run on this database after make signoff, for each
mode and corner: the worst slack of every port group in openroad on the routed
database with its SPEF, and again in sta on a top that holds only the block's
timing model. Worst differences, model minus flat:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
     - worst group
   * - func at SS
     - +2.3 ps
     - +1.9 ps
     - pix_in (setup), pix_tready and rec_out (hold)
   * - func at FF
     - +1.1 ps
     - +0.7 ps
     - pix_in, pix_tready
   * - shift at SS
     - +2.3 ps
     - +1.9 ps
     - pix_in, pix_tready and rec_out
   * - shift at FF
     - +1.1 ps
     - +0.7 ps
     - pix_in, pix_tready

Every group agrees within 2.3 ps, and the model is never pessimistic, so a top
should keep 2.5 ps of margin at the block's ports. The comparison leaves out
the SRAM derates and the crossing bounds, which no port reaches.

Release run
-----------

Commit 91344df removes the clock_report row, so nothing is pending, and
records R18's figures in runs/signoff.csv. It changes no input of the flow.
In the R18 clone, checked out at 91344df with R18's build in place,
``signoff run signoff/inquiline_aq.toml --release -j 8 --out
build/signoff_release`` gave (report.json: release true, nothing left unrun):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS inquiline_aq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check and figure equals the run above. Release 1.0 is therefore
ee9a890 as built by R18, with the release bars met at 91344df.

Not run: the DRC deck on windows other than the 48 that the command draws,
and a second ``make signoff`` of the release commit.

.. image:: r18_routed.png
