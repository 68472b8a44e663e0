R26: release 1.2, spare cells and the ECO stage signed off
==========================================================

The full flow from a clean clone of 8b08c49, which holds the spare sets, the
tree splits, the ECO stage on extracted parasitics and the clock report on
every tree pin (runs R24 and R25):

.. code-block:: text

   make signoff THREADS=8 RUN=R26 SIGNOFF_FLAGS=--record

It took 1 hour 51 minutes: synthesis and placement 9 minutes, the tree stage
4, global route 5, detailed routing 61 (0 markers after the fifth iteration,
beside the CI run and a sign-off run of R24c for its first half hour), final,
ECO and GDS 4, views and the placement picture 5, sign-off 15 and the own
checks 8.

.. code-block:: text

   spares: 23 sets, 552 cells
   cts: 2 clock nets split, 1 clock gates upsized
   eco: extracted: setup 35.7 ps at SS, TNS 0.0 ps, hold 2.6 ps at FF, TNS 0.0 ps, 0 slew or capacitance misses
   eco: 0 cells new, moved or resized, 0 nets to route again
   SIGNOFF PASS inquiline_aq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   make signoff: every check passed

A first start from f653c3a was stopped in detailed routing. The sign-off
command, run on R24c's database beside it, failed the grid check with 1,012
supply pins of spare cells on no net, and could not count their current in
the IR check: global_connect skips dont_touch cells, and the spares were made
dont_touch before it ran. 8b08c49 connects them first. The same run found
that OpenSTA reports the spare cells' open outputs as drivers without
parasitics, which stopped the clock report, so it and the power split now
allow exactly those.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R22 (release 1.1)
     - R26 (release 1.2)
   * - spare cells
     - none
     - 23 sets, 552 cells, 67.4 um2 (0.88% of the placed cell area), a set
       in every unit region
   * - setup at SS, hold (sign-off, both modes)
     - +13.3 ps, +5.3 ps
     - +35.7 ps, +2.3 ps at SS and +2.6 ps at FF
   * - worst setup path
     - g_lane[3].u_lane.pair_q[2] to u_block_sums.energy_half_q[25]
     - u_block_sums.bank_read1_q[47] to bank_data_q[62]
   * - worst hold path at FF
     - u_ingest.finish_row_q[0] to u_block_sums.finish0_q[43]/D
     - u_histogram.g_bank[1].wdata_q[16] to its SRAM's wd_in[16]
   * - hold cells
     - 918 (901 HB4xp67, 17 BUFx2)
     - 902 (888 HB4xp67, 14 BUFx2)
   * - routed cells without the spares, with them
     - 51,304
     - 51,320 (+0.03%), 51,872
   * - tree cells, other cells
     - 1,417, 48,969
     - 1,429, 48,989
   * - cells as placed without the spares, with them
     - 48,800
     - 48,806, 49,358
   * - utilization without the spares, with them
     - 56.07%
     - 56.08%, 56.39% (outline unchanged)
   * - power at TT on the workload
     - 43.54 mW
     - 43.75 mW, 0.06 mW of it in the spare cells
   * - clock network, registers, logic, SRAMs
     - 4.98, 5.63, 6.35, 26.58 mW
     - 5.12, 5.69, 6.36, 26.58 mW
   * - worst clock tree pin at SS, FF (own report)
     - register pins 51.6, 47.6 ps; a tree buffer input 59.2 ps at SS
     - 51.9, 48.5 ps (a register pin); tree buffer inputs 49.2, 40.0 ps
   * - register clock pin slew at TT (sign-off)
     - 47.7 ps
     - 48.7 ps
   * - core_clk at SS: insertion, 2nd to 98th percentile, OCV skew
     - 262.0 to 365.3 ps, 36.2 ps, 147.4 ps
     - 260.3 to 365.6 ps, 41.2 ps, 149.4 ps
   * - core_clk at FF: insertion, OCV skew
     - 155.5 to 220.0 ps, 89.5 ps
     - 155.4 to 219.9 ps, 89.5 ps
   * - port registers from the mean at SS (sign-off)
     - 16.6 ps
     - 19.5 ps
   * - IR drop VDD, VSS
     - 1.29%, 0.73%
     - 1.39%, 0.87%
   * - wire, vias
     - 320,020 um, 522,358
     - 322,752 um, 527,267
   * - scan flops shifted on the final database
     - 8,964
     - 9,010 (1,261 or 1,262 a core chain, 177 on ring_clk)

Setup and hold against R22
--------------------------

R22's worst setup path reads +48.0 ps in R26. Its launch clock is within
2.2 ps of R22's, and its data arrives 25.5 ps earlier: the repair at global
route gave three of its cells SLVT masters (_47327_, _47685_ and the last
carry _52090_, which fell from 64.9 to 45.8 ps), where R22 had none. The new
worst path, a block-bank read into bank_data_q, read +45.9 ps in R22.

The worst hold at FF is an SRAM write-data input with no hold cell. In R22
the same path held one HB4xp67 and read +65.2 ps. In R26 the SRAM's clock pin
arrives 10.2 ps earlier (199.8 against 210.0 ps) and the register 4.4 ps
later, so the hold repair at global route saw it pass with its 10 ps margin
and added nothing. Extracted, it reads +2.6 ps, so the estimate was about
8 ps high, inside the 9.7 ps 99th percentile that sets the margin (run R20).
The worst hold at SS (+2.3 ps) is the scan input of chain 5, whose first flop
moved from the block sums to a context register, since the spare flops and
the changed tree move the walk and its cut points. Both pass, with 8 ps of hold
uncertainty inside the figure.

Spares and the tree
-------------------

check_final found 23 complete sets, FIRM, every input on its set's tie net and
every spare flop clocked from a tree buffer. The ECO stage counted 552 spare
or dont_touch cells and changed none. The tree splits took the worst tree
buffer input from 59.2 to 49.2 ps at SS, and no tree pin is over 52 ps at SS
or 49 ps at FF in either mode. The clock network grew by 0.14 mW, with 12
more tree cells (the two copies among them), one clock gate upsized to ICGx2
and the 46 spare flops' clock pins.

The scan shift simulation passed through all 9,010 flops in the order of
``reports/scan_chains_tree.txt``. The views' manifest names R26 and 8b08c49 on
every line, and lists inquiline_aq_spares.txt with the 552 spare cells.

runs/r26_routed.png is the routed layout and runs/r26_placed.png the cells by
unit, with the spare cells in white.

Not checked
-----------

- DRC ran on 48 of the die's 240 windows (0 markers outside the 22,196 in
  rules that stock blocks also break).
- The timing models were compared with flat timing (scripts/compare_views.tcl)
  after make signoff, not by it: within 1.9 ps in every port group at SS and
  FF in both modes, the models never reading less slack than flat timing.
