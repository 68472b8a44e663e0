R24: spare cells and tree splits, judged at global route
=========================================================

Three runs from R22's slice database (2_4_slices.odb of ad6b48b) through
placement, the tree stage and global route, at 8 threads, each adding one
change to the one before. Detailed routing was not run on R24a and R24b.

* R24a: the spare sets of flow/spares.tcl, 3 um from every SRAM.
* R24b: as R24a, with the tree nets split where a BUFx16f still leaves a load
  over 50 ps, and a clock gate in that case upsized to ICGx2.
* R24c: as R24b, with the sets kept 6 um from an SRAM's pin side.

Spare sets
----------

R24a placed 23 sets (552 cells, 67.4 um2, 0.88% of the placed cell area), and
every unit register had a set within 30 um. Its hold cells at global route
rose from R22's 918 to 1,008, while the other cells stayed within five. Only
4 of them sit on the scan links into or out of a spare flop. Counted in 20 um
bands from west to east, the growth was in the band from 40 to 60 um, which
holds LB1's pin channel (184 hold cells in R22, 247 in R24b). Two sets sat in
that channel, at 56 um, where the LB1 inputs' hold buffers go. R24c keeps sets
6 um from the pin side of every SRAM, which moved them into the lane field
(44 um) and north of the bank (76, 96 um), and the band came back to 205.

.. code-block:: text

   spares: set edge_lanes2 (core_clk) at 56, 28 um      (R24a)
   spares: set edge_lanes2 (core_clk) at 44, 44 um      (R24c)
   spares: 23 sets, 552 cells

Tree splits
-----------

At the tree stage's estimate, R24a's worst tree buffer input read 57.0 ps, the
same leaf input of the g_lane[4] candidate gate that read 59.2 ps extracted in
R22. Its net is driven by a BUFx16f over 109 um to 13 loads, so a stronger
driver does not help. R24b split two nets and upsized one clock gate:

.. code-block:: text

   cts: clknet_3_7_0_core_clk split, 6 loads moved to clkbuf_split_1
   cts: clknet_1_1__leaf_u_back.u_search.g_lane\[4\].u_lane.clk_pipe split, 7 loads moved to clkbuf_split_2
   cts: 2 clock nets split, 1 clock gates upsized

The worst tree pin at the tree stage's estimate then read 49.3 ps (R24c), and
no tree pin was over 50 ps. Setup after the tree stage's repair came out
10 ps lower than R24a (+7.0 ps, a clock gate enable in the pixel queues) and
global route's repair brought it back to +17.9 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R22
     - R24a
     - R24b
     - R24c
   * - setup at SS after placement, ideal clocks (WNS, TNS)
     - -20.8, -159.2 ps
     - -20.9, -166.1 ps
     - -20.9, -166.1 ps
     - -20.9, -169.9 ps
   * - global route overflow of the placed cells
     - 0 (17.66% used)
     - 0 (17.71%)
     - 0 (17.71%)
     - 0 (17.72%)
   * - setup at SS, tree stage / global route (estimate)
     - +19.4 / +18.2 ps
     - +17.2 / +19.6 ps
     - +7.2 / +18.2 ps
     - +7.0 / +17.9 ps
   * - hold at FF, global route (estimate)
     - +6.6 ps
     - +8.5 ps
     - +8.2 ps
     - +6.0 ps
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - hold cells
     - 918
     - 1,008
     - 989
     - 908
   * - tree cells
     - 1,417
     - 1,432
     - 1,431
     - 1,429
   * - other cells, spares aside
     - 48,969
     - 48,974
     - 48,975
     - 48,986
   * - spare cells
     - 0
     - 552
     - 552
     - 552
   * - worst tree buffer input, tree stage estimate
     - 57.0 ps
     - 57.0 ps
     - 50.2 ps
     - 49.3 ps

R22's column is its own placed and global route databases. Placement reads
timing with ideal clocks, before any repair of the tree stage, so its negative
slack is repaired later and is the same in every run within 0.1 ps; no hold
cell exists before the tree stage. The cells are counted on each
global route database, fill and taps aside, without the 23 tie cells. The
slice columns kept place and width in every run (the stage scripts stop
otherwise), and check_final on R24b's global route database found every
spare set complete and every chain balanced.

runs/r24_placed.png shows R24c's global route database by unit, the spare
cells in white.

Not run
-------

R24c went on through detailed routing, the ECO stage, GDS and the sign-off
command as a check of the flow on a database with spares. The command failed
its grid check with 1,012 supply pins of spare cells on no net, and could not
count their current in the IR check, because global_connect skips dont_touch
cells and the spares had been made dont_touch before it ran. Every other
check but the record passed (setup +34.2 ps, hold +2.2 ps). flow/spares.tcl
connects the supply pins first since 8b08c49 (run R26). No figure of R24c
stands in the release documents.
