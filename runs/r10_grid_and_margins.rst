R10: full pass with the fixed grid and slew margins, stopped in routing
=======================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 31deb0d
(the fixed power grid, and repair_design with 40% slew and 20% capacitance
margins at global route). It was stopped during detailed routing, in its second
iteration (637 markers left), to leave the machine to R11's ECO before the end
of the working session. Nothing past global routing was judged.

Up to the clock tree it repeats R08 exactly: the same 48,112 placed cells at
55.83%, global placement at -33.8 ps, and the same tree (+8.7 ps setup at SS,
-0.6 ps hold at FF before routing). The grid differs only above the cells.
pdngen dropped the four-column stacks of the 17 VDD bars at x = 130.294 um,
where a VDD strap overhangs the west edges of both histogram SRAMs
(PDN-0195, 110 warnings). Each of those bars keeps the stack of the VDD strap
further east, and check_power_grid found both nets in one piece.

.. list-table::
   :header-rows: 1

   * - at global route
     - R08
     - R10
   * - slew repairs
     - 3 found (no margin)
     - 66 found, 101 buffers in 55 nets, 12 resized
   * - setup at SS
     - +6.7 ps
     - -8.0 ps, TNS -11.8 ps
   * - hold at FF
     - +6.9 ps
     - +7.0 ps
   * - overflow
     - 0
     - 0

The slew margins split the long nets before detailed routing, as intended, but
setup repair without buffering (the slice registers are held) then ended 8 ps
short on estimated wires. The next full pass needs setup repair at global route
to reach a margin, as the ECO stage now does.

No layout picture is kept: the run made no routed database, and its placement
is the same as R08's (r08_routed.png shows the same cells, routed).
