R27: the ECO stage on a failing input from R26
==============================================

The ECO stage of release 1.2 on a copy of R26's routed database (6_final.odb,
6_final.spef and 6_final.def), made to fail by scratch constraints that differ
from func only in the core_clk period, at 4 threads:

.. code-block:: text

   make eco-trial ROUTED=<R26 build> ECO_TRIAL=fail                      (20 ps shorter)
   ECO_TRIAL_SHORTER=45 make eco-trial ROUTED=<R26 build> ECO_TRIAL=fail (45 ps shorter)

The script was that of 8b08c49 for the first and of e2680ba, which takes the
shortening from ECO_TRIAL_SHORTER, for the second. R26's own ECO stage had
passed the database through unchanged.

Twenty ps shorter
-----------------

R26 has 35.7 ps of setup at SS, so 868.89 ps still passes, and the stage
changed nothing, as it must on a passing database:

.. code-block:: text

   eco: extracted: setup 15.7 ps at SS, TNS 0.0 ps, hold 2.6 ps at FF, TNS 0.0 ps, 0 slew or capacitance misses
   eco: 0 cells new, moved or resized, 0 nets to route again
   wires: 51989 nets before, 51989 after, 0 new, 0 removed, 0 existing nets with other wiring

Forty-five ps shorter
---------------------

At 843.89 ps the input fails on many endpoints across the candidate lanes and
the block sums:

.. code-block:: text

   timing: func_843.89.sdc: setup -9.3 ps at SS (TNS -102.7 ps), hold 2.6 ps at FF (TNS 0.0 ps)
   eco: _53047_ MAJx2_ASAP7_75t_L to MAJx2_ASAP7_75t_SL, u_front.u_block_sums.bank_data_q\[62\]/D from -9.3 to -1.0 ps
   eco: round 1: setup 3.1 ps at SS, TNS 0.0 ps, hold 2.6 ps at FF, TNS 0.0 ps, 0 slew or capacitance misses
   eco: round 2: setup 5.1 ps at SS, TNS 0.0 ps, hold 2.6 ps at FF, TNS 0.0 ps, 0 slew or capacitance misses
   eco: 73 cells new, moved or resized, 283 nets to route again
   eco: non-default rule taken off 295 nets for the detailed route
   [INFO DRT-0199]   Number of violations = 2321.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route 30 minutes
   eco: non-default rule given back to 295 nets
   eco: extracted after the stage: setup 5.0 ps at SS, TNS 0.0 ps, hold 2.5 ps at FF, TNS 0.0 ps, 0 slew or capacitance misses

The 73 edits are threshold and size swaps: 48 cells went from LVT to SLVT at
the same size, 24 from LVT to a wider SLVT master and one SLVT cell to a wider
one. 51 of them lie in the candidate lanes (product, accumulator and pair sums)
and 13 in the block sums. No buffer was added, no hold cell was needed (hold
stayed at +2.6 ps at FF, above the stage's 2 ps), and no spare cell, slice
register or clock cell was touched.

.. list-table::
   :header-rows: 1

   * - figure
     - input
     - after the stage
   * - setup at SS, scratch constraints (843.89 ps), extracted
     - -9.3 ps (TNS -102.7 ps)
     - +5.0 ps (TNS 0)
   * - setup at SS, func constraints, extracted
     - +35.7 ps
     - +50.0 ps
   * - hold at FF, extracted
     - +2.6 ps
     - +2.5 ps
   * - slew or capacitance misses
     - 0
     - 0
   * - cells edited, nets routed again by the stage
     - 
     - 73, 283
   * - existing nets whose wiring changed (DEF before and after)
     - 
     - 2,615, one of them a clock net without the rule
   * - clock nets with the non-default rule
     - 295
     - 295, none of them rewired
   * - router markers
     - 
     - 0, no antenna violation
   * - stage time, peak memory (4 threads)
     - 
     - 81 minutes (detailed route 30), 20.1 GB

The wiring comparison is the script's: the DEF before and after, net by net,
segments sorted and TAPER left out. It also fails, as it must, on a copy of
the input DEF with the rule taken off one net. Beyond the 283 nets that the
stage freed, the router's repair rewired 2,332 more to clear its 2,321 first
markers, among them one leaf net of a gated branch
(clknet_3_1_0_u_front.u_block_sums.g_finish_gate[0].u_gate.gated_clk), which
carries no non-default rule. In R25 a single edit moved 23 such nets. So the
stage routes only its own nets, but a change of this size still moves wires
around them, and a metal-only ECO that must keep every other wire needs the
router held to the changed nets.

Not run
-------

The stage's output of this trial was not taken through GDS or the sign-off
command. The spare-cell trial of the script (ECO_TRIAL=spare) ran only on R22
(run R25), since R26's database holds real spare cells and the stage counted
and kept all 552 of them here.

No layout picture: the trial database is R26's layout with 73 cells resized in
place, which runs/r26_routed.png already shows.
