R32: the ECO stage judging hold at SS, tried on R30's final database
=====================================================================

Run R30's base passes hold at SS by +0.37 ps and its revision 2 misses it by
0.21 ps (sign-off's slack check, run on R30's build with ``--only slack``).
Both are the same path, a scan input into a context flop's scan input:

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by core_clk)
   Endpoint: u_context.g_stream[9].param_q[7]
        0.2817 v input external delay      (base: product0_q[21] of lane 2 at the mean arrival)
        0.2811 v input external delay      (revision 2: high1_q[11] of lane 10)
        0.3178 v input4489/Y (BUFx2_ASAP7_75t_L)
        0.3481 v u_context.g_stream[9].param_q[7]/SI (SDFHx1_ASAP7_75t_L)
        0.3478   data required time
        slack +0.37 ps (base), -0.21 ps (revision 2)

The data path and the capture clock are the same in both. The scan input's
budget counts from the register at the mean clock arrival, and the metal
change moves the clock arrivals by fractions of a ps, so sign-off picks
another register, 0.6 ps earlier. Any path that holds by less than that can
fail after a metal-only change.

Why the flow left it at +0.37 ps
--------------------------------

The ECO stage (flow/eco.tcl) is the last to judge timing, on the extracted
database. It read the worst hold at SS as +9.6 ps and judged hold at FF only.
Two things part it from sign-off:

* It read the constraints before the parasitics, so the register at the mean
  arrival was chosen on wire-less clock arrivals. Read after them, with both
  corners loaded, the same path reads +0.98 ps; with the slow corner alone, as
  sign-off loads it, +0.37 ps (one-off sessions on R30's final database).
* It judged hold only at FF, where this path holds by several ps. The budget
  follows the tree's latency, which is longest at SS.

The trial
---------

runs/r32_eco_hold_trial.patch changes the ECO stage: the constraints are read
after the parasitics, hold is judged at SS and at FF, and hold under the
stage's 2 ps margin is repaired even where nothing fails. The stage ran on a
copy of R30's 6_final.odb at 4 threads, beside run R31, on the machine and
tools of R30's record:

.. code-block:: text

   eco: extracted: setup 36.5 ps at SS, TNS 0.0 ps, hold 1.0 ps at SS, 4.2 ps at FF, 0 slew or capacitance misses
   eco: eco_hold_6443 (HB4xp67_ASAP7_75t_R) before u_context.g_stream\[9\].param_q\[7\]/SI, hold from 1.0 to 85.3 ps
   eco: round 1: setup 36.5 ps at SS, TNS 0.0 ps, hold 23.4 ps at SS, 4.2 ps at FF, 0 slew or capacitance misses
   eco: 1 cells new, moved or resized, 2 nets to route again
   eco: detailed route 28 minutes
   eco: extracted after the stage: setup 36.2 ps at SS, TNS 0.0 ps, hold 23.4 ps at SS, 4.9 ps at FF, 0 slew or capacitance misses

Revision 2 was then made on that database with eco/'s unchanged patches and
scripts, run by hand in a copy of R30's revision tree: the same 11 spares and
28 changed nets, masks changed M1 V1 M2 V2 M3 V3 M4, 0 design-rule markers on
the changed nets. Sign-off's slack check on both (``--only slack``):

.. list-table::
   :header-rows: 1

   * - figure (extracted, func and shift)
     - R30 base
     - R30 revision 2
     - trial base
     - trial revision 2
   * - setup at SS
     - +36.5 ps
     - +36.5 ps
     - +36.2 ps
     - +36.2 ps
   * - hold at SS
     - +0.37 ps
     - -0.21 ps
     - +23.4 ps
     - +23.4 ps
   * - hold at TT
     - +5.3 ps
     - +5.2 ps
     - +14.3 ps
     - +14.3 ps
   * - hold at FF
     - +4.15 ps
     - +4.16 ps
     - +4.87 ps
     - +4.87 ps

Only the slack check was run on the trial databases. The patch is not in the
flow: the release run R31 and the views of release 1.3.1 were made with the
stage as committed, and the patch changes the base layout (one hold cell, two
nets routed again), so its views must come from new clean runs. The detailed
route of two nets took 28 minutes beside R31's own detailed route; it routes
the whole block's first pass again.

The trial has no layout picture: it adds one hold cell to R30's layout
(runs/r31_routed.png shows the same database without it), and its database
stays outside the repository.
