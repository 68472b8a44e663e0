R19: incremental ECO, DRT-1231 traced to the tree's non-default rule
====================================================================

The third attempt at an ECO stage that routes only the nets that its repairs
changed. It repeats R14 on the same input (6_final.odb and 6_final.spef of
R08, whose extracted setup fails by 29.9 ps) with the same edits: 15 buffers
added or resized on three nets, 18 nets to route again. Every run used
runs/r14_eco_incremental.tcl with its routing section changed as described
below, at 8 threads unless stated.

Retry after DRT-1231
--------------------

The trap note for this error reports that taking the named net's wires off and
routing again served a 40-buffer ECO on another design. Here it did not.

.. list-table::
   :header-rows: 1

   * - attempt
     - nets taken off
     - router markers by iteration
     - end
   * - A, 4 threads beside R18
     - the 18 changed nets
     - 975, 820
     - DRT-1231 on u_back.u_histogram.g_bank[1].rdata_q[0]/SE in iteration 2,
       77 minutes in (the pin of R14)
   * - A, second call in that session
     - also net5704 (that pin's net)
     - 1,797, 1,640
     - stopped by hand in iteration 2, not converging
   * - B, new session
     - the 18 changed nets and net5704
     - 977, 820
     - DRT-1231 on u_back.u_search.low_q[1]/SI in iteration 2, 42 minutes in

A second call in one session did not start afresh: it began at the 820
markers that the first call had left and ended its first iteration with the M1
and M2 counts doubled. Attempt B only moved the stop to another untouched net.

Cause
-----

Every class but one was gone after the first repair iteration. What stayed
was 816 metal spacing markers on M1 and M2, the same count in every iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 820.        (attempt B, iteration 1)
   Viol/Layer          M1     M2     M6
   Metal Spacing      328    488      3
   Short                0      1      0

A probe run that stopped after iteration 1 (-droute_end_iter 1) wrote them out.
Every one of the 816 has a clock net as one of its two shapes: against a rail
716 times, against a cell 51, against a signal net 34 and against another clock
net 13. They lie at the clock pins and their access shapes, for example
clknet_0_u_context.g_stream[11].param_clk against VSS on M1 at
(42.14, 96.09) um. The same wiring read back by the router's own DRC check
without routing (12 windows over R18's 5_route.odb and 6_final.odb, fill on
and off) gives 482 markers, all of end-of-line rules on M2 to M5, and no metal
spacing marker on M1 or M2.

295 clock nets carry the tree builder's non-default rule (CTS_NDR, double
spacing): the root net of every tree and subtree, 144 of them behind a root
buffer (clknet_0_*) and 151 others (clock gate outputs, the clock port nets
and the nets between delay buffers). In the routing session the
router applies it to their read-back pin access shapes, which the original
route had placed under the LEF's spacing, and no iteration can move a rail. So
it kept ripping up untouched nets around them, scan nets among them, until one
had a pin without an access point.

Fix
---

Before the detailed route, the ECO takes the non-default rule off every net.
The wires keep their shapes, and the sign-off DRC already holds these nets to
the LEF's spacing. With that alone:

.. code-block:: text

   eco: 15 cells new, moved or resized, 18 nets to route again
   eco: non-default rule taken off 295 nets
   [INFO DRT-0199]   Number of violations = 141.     (iteration 0, 5.6 minutes)
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route 14 minutes
   eco: extracted after the edits: setup 16.0 ps at SS, TNS 0.0 ps, hold 2.0 ps at FF, 0 slew or capacitance misses

.. list-table::
   :header-rows: 1

   * - figure
     - R08's ECO (every signal net routed again)
     - R19 with the fix
   * - stage time, 8 threads
     - 60 minutes
     - 17 minutes (detailed route 14), peak 21.7 GB
   * - router markers at the end
     - 0
     - 0, and no antenna violation
   * - existing nets whose wiring changed
     - every signal net
     - 4 (the edited nets _05909_, _15204_, net3970 and net4890), plus 15 new
       nets
   * - setup at SS / hold at FF, extracted
     - -29.9 / +3.4 ps before the ECO
     - +16.0 / +2.0 ps

The wiring comparison is of the DEF written before and after, net by net, with
the segments sorted and the TAPER keyword (written only for nets with a
non-default rule) left out. Every other of the 56,779 nets, clock nets
included, kept its wiring exactly.

The ECO stage
-------------

flow/eco.tcl now routes this way: the changed nets lose their wires, the rule
comes off, and the router keeps every other wire. Its repairs are unchanged
(repair_design and repair_timing with margins on placement estimates, hold
repair included). It was run as committed on both databases at 8 and 4
threads:

.. list-table::
   :header-rows: 1

   * - figure
     - R08's 6_final (fails)
     - R18's 6_final (passes)
   * - cells new, moved or resized; nets to route again
     - 82 (73 buffers, 9 resized); 155
     - 0; 0
   * - router markers by iteration
     - 1,084, 29, 15, 0 (15 minutes)
     - not routed
   * - existing nets whose wiring changed
     - 86, plus 73 new nets; the other 56,693 kept
     - none
   * - stage time, peak memory
     - 18 minutes, 21.9 GB
     - 2 minutes
   * - setup at SS / hold at FF, extracted afterwards
     - -9.1 ps (TNS -38.0) / +0.2 ps, no slew or capacitance miss
     - +8.4 / +0.5 ps, as R18

So the stage is now incremental and quick, but its repairs still judge
placement estimates: on R08 they left setup 9.1 ps short, where the study's
edits on the extracted parasitics reached +16.0 ps. Moving those edits into
the stage is the open part of this item.

Not run or not shown
--------------------

Neither database of this record was taken through GDS or the sign-off
command. The clock nets keep no non-default rule in the ECO's output, which
matters only if a later step routes them again.

No layout picture: the study's database is R08's layout with 15 buffers added.
