R11: ECO stage keeping clock wires, stopped in detailed routing
==============================================================

flow/eco.tcl of 652f56e (setup repair to a 20 ps margin, clock nets keep their
wires through the reroute) on 6_final.odb of R08. It was stopped in detailed
routing at the end of the working session, so nothing after the repairs was
judged.

.. code-block:: text

   eco: setup -29.9 ps at SS, hold 3.4 ps at FF, 112 slew or capacitance misses
   [INFO RSZ-0034] Found 50 slew violations.
   [INFO RSZ-0038] Inserted 73 buffers in 45 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   eco: 82 cells new, moved or resized, 155 nets to route again

With a 20 ps aim, setup repair on the wire-load models found two endpoints and
swapped two cells to a faster threshold. The router then had the 1,557 clock
nets as fixed wires and converged more slowly than in R09:

.. list-table::
   :header-rows: 1

   * - router markers after iteration
     - R09 (clock wires taken off)
     - R11 (clock wires kept)
   * - 0
     - 11,733
     - 12,351
   * - 1
     - 1,183
     - 1,526
   * - 2
     - 589
     - 1,218

The third iteration stood at 621 markers at 70% when the run was stopped, 55
minutes into routing. R09 reached 0 markers after its seventh iteration in 58
minutes.
Whether R11's repairs close the last 6.3 ps is not known: the repairs still
judge wire-load models, so a margin is no guarantee.

No layout picture is kept: the run wrote no database. Its cells are R09's plus
two threshold swaps, so r09_routed.png shows the same layout.
