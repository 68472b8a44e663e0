R19: incremental ECO, routing again after DRT-1231
==================================================

The third attempt at an ECO stage that routes only the nets that its repairs
changed. It repeats R14 on the same input (6_final.odb and 6_final.spef of
R08, whose extracted setup fails by 29.9 ps) with the same edits: 15 buffers
added or resized on three nets, 18 nets to route again. What is new is the
workaround for a pin without an access point (DRT-1231) on a net that no edit
touched: that net loses its wires too, and the router runs again.

The study ran runs/r14_eco_incremental.tcl with its detailed route replaced by
the block below. Every other line, the edits included, is R14's.

.. code-block:: tcl

   foreach name [expr {[info exists ::env(ECO_EXTRA_NETS)] ? $::env(ECO_EXTRA_NETS) : ""}] {
     set net [$block findNet $name]
     if {$net eq "NULL"} {
       error "net $name not found"
     }
     if {[$net getWire] ne "NULL"} {
       odb::dbWire_destroy [$net getWire]
     }
   }
   detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1

The first form of the study caught the error and called detailed_route again
in the same session after taking off the named net's wires.

Runs
----

.. list-table::
   :header-rows: 1

   * - attempt
     - threads
     - nets taken off
     - router markers by iteration
     - end
   * - A, one session
     - 4, beside R18
     - the 18 changed nets
     - 975, 820
     - DRT-1231 on u_back.u_histogram.g_bank[1].rdata_q[0]/SE in iteration 2,
       77 minutes in (the pin of R14)
   * - A, second call in that session
     - 4
     - also net5704 (that pin's net)
     - 1,797, 1,640
     - stopped by hand in iteration 2: not converging
   * - B, new session
     - 8
     - the 18 changed nets and net5704
     - 977, 820
     - DRT-1231 on u_back.u_search.low_q[1]/SI in iteration 2, 42 minutes in

The second call in one session did not start afresh. Its first iteration began
at the 820 markers that the first call had left, and ended with the M1 and M2
spacing counts doubled (656 and 980 against 328 and 492), so that form was
dropped. Attempt B is the workaround as intended, and it only moved the stop
to another untouched net.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 820.        (attempt B, iteration 1)
   Viol/Layer          M1     M2     M6
   Metal Spacing      328    488      3
   Short                0      1      0
   [ERROR DRT-1231] Pin u_back.u_search.low_q\[1\]/SI does not have access point

Diagnosis
---------

By the end of the first repair iteration the router has cleared every class
but one: 816 metal spacing markers on M1 and M2, which stay at the same count
from iteration to iteration. They are not in the router's own result, since
the full detailed routes of R16 and R18 ended at 0 markers, so they appear
only when the routed database is read back (R14 found the same 71 markers in a
40 x 40 um window of 5_route.odb and of 6_final.odb). The repair iterations
rip up the nets around these markers, untouched scan nets among them, and on
their pins the router then finds no access point. Taking off the named net's
wires lets the next run pass that pin, at 35 to 40 minutes an attempt, and
stop on the next one. The trap note for this error reports that one retry
served a 40-buffer ECO on another design; on this block it does not.

With three attempts (the ECO stage's first incremental form, whose stop on
DRT-1231 the routing section of flow/eco.tcl notes, R14 and R19) the
incremental ECO is listed as open with this cause. flow/eco.tcl keeps
its behaviour: it repairs only what fails on the extracted database, changes
nothing on a passing one (R15, R16, R18), and when it does act it routes every
signal net again along the kept guides, which took 59 minutes on R08.

Not run or not shown
--------------------

No attempt produced a routed database, so there are no final markers,
extracted timing or changed-wire counts. Where the 816 persistent markers lie
was not found: a full-die check of R18's 5_route.odb in the router's own DRC
did not finish within the session's time for it. Why the read-back wiring
differs from the router's result is not known. The study script is not
committed apart from the block above.

No layout picture: no run produced a routed database.
