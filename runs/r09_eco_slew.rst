R09: ECO stage with slew margins on R08's routed database
=========================================================

flow/eco.tcl of 4769d70 (repair_design with 40% slew and 20% capacitance
margins) on 6_final.odb of R08, then the GDS and every check of the sign-off
command on its database. The ECO took 62 minutes at 8 threads, most of it a new
detailed route of every signal net.

.. code-block:: text

   eco: setup -29.9 ps at SS, hold 3.4 ps at FF, 112 slew or capacitance misses
   [INFO RSZ-0034] Found 50 slew violations.
   [INFO RSZ-0038] Inserted 73 buffers in 45 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO DRT-0199]   Number of violations = 0.

With the margins, the repair saw 50 slew misses where R08's run saw 3, and it
split the 137-pin net. Setup then passed on the wire-load models that the
repairs run on (EST-0027), so setup repair did nothing, and the extracted
database missed by 6.3 ps on four endpoints behind the same ingest register.
Estimates from the incremental global route are no better on a routed
database: tried on R08's 6_final, they lack routes to many pins (EST-0026) and
read +6.8 ps and no slew miss where extraction reads -29.9 ps and 112. An ECO
whose repairs judge the extracted parasitics is the next step.

.. list-table::
   :header-rows: 1

   * - figure
     - R08 (6_eco)
     - R09 (6_eco)
   * - setup at SS, func
     - -66.2 ps, 38 endpoints, TNS -1,172 ps
     - -6.3 ps, 4 endpoints, TNS -22.8 ps
   * - hold at FF, func and shift
     - +4.0 ps
     - +2.7 ps
   * - slew over 320 ps (SS)
     - 61 pins
     - 0
   * - clock pin slew at TT (clocks check, at most 60 ps)
     - 58.0 ps
     - 60.4 ps on u_front.u_ingest.port_q[84]/CLK
   * - DRC markers (grid)
     - 472
     - 472
   * - IR drop VDD, VSS
     - 1.40%, 0.86%
     - 1.39%, 0.89%
   * - power at TT
     - 42.97 mW
     - 42.89 mW
   * - cells (routed, no taps or fill)
     - 56,185
     - 56,252

Sign-off: ``SIGNOFF FAIL``, 25 checks passed. Open: slack (the 6.3 ps above)
and drc (the grid markers of R08, unchanged since the grid is R08's). Failed:
clocks, one leaf pin 0.4 ps over the clock slew limit at TT, and electrical,
only because its pending slew row no longer matches anything. The own checks on
this database pass: SLVT 645 of 56,252 cells (1.1%), every slice register in its
column and bit order, scan shift through 8,926 flops.

The clock leaf went over because the ECO took off every signal wire, clock nets
included, and the router drew the leaf again. The fixes that followed (652f56e
and eb68fb1): clock nets keep their wires through an ECO reroute, and setup
repair aims 20 ps above zero, since the extracted slack came out 12 ps below the
estimate.

.. image:: r09_routed.png
