Inquiline-AQ integration notes
==============================

Inquiline-AQ is handed to the encoder subsystem as one hard block: a routed ASAP7
layout with its abstract, timing models, netlist, parasitics and constraints. The
ports, records, ring register map and resets are specified in the interface note
(doc/interface.rst). These notes cover what the integrator needs beyond it.

Views
-----

``make views`` writes every view into ``build/inquiline_aq/views/`` from the ECO
stage's database, which is the one that is signed off.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - inquiline_aq.lef
     - abstract: outline, pins, and obstructions on M1 to M9
   * - inquiline_aq_slow.lib, inquiline_aq_fast.lib
     - timing models at SS 0.63 V 100 C and FF, each written in a session with only
       its own corner loaded
   * - inquiline_aq.v
     - final netlist without taps and fill, with the scan chains
   * - inquiline_aq.spef
     - parasitics extracted from the routed layout
   * - inquiline_aq.gds
     - layout, with the SRAMs as empty cells to be merged from their own GDS
   * - inquiline_aq_func.sdc, inquiline_aq_shift.sdc
     - the block's constraints in both modes

The timing models are written from the functional constraints without the
block's driving cells, because write_timing_model would count a driver's delay
into every arc. The subsystem's SDC gives the real drivers. The SRAM Liberty views
are typical only, so every figure that passes through an SRAM is an estimate.

The constraints use ``at_mean_arrival`` from the sign-off command's SDC helpers,
so port budgets count from the mean clock arrival at the block's registers. At
the subsystem level the same budgets hold against the block's pins once the
block's insertion delay is taken from its timing model.

Outline and pins
----------------

The die is 190.458 x 119.07 um, fixed at RTL freeze. The pixel port lies on the
west edge, the record port on the east edge, the ring ports and ring_clk on the
north edge, and core_clk, core_rst_n and the test ports on the south edge. Signal
pins are on M4 (east and west) and M5 (north and south), within the middle half of
each edge.

Supply
------

VDD and VSS are the block's M9 straps (1.6 um wide, VDD and VSS 3.24 um apart on
a 6.48 um pitch), which are its supply pins. The subsystem's grid must join them
from above or at the block's edges. The block's own static drop, fed over all of
its M9 straps, is the figure that sign-off reports. In the subsystem the drop of
its grid adds to it, so the 3% limit per rail is shared between the two levels.

Clocks and resets
-----------------

core_clk (888.89 ps) and ring_clk (5 ns) are asynchronous. Each has its own tree
inside the block, and the timing models give the insertion delay. core_rst_n and
ring_rst_n are asynchronous active-low inputs with their own synchronizers. Each
must stay low for at least four ring_clk cycles.

Test
----

Full scan with eight chains: scan_in[0] to scan_in[6] and scan_out[0] to
scan_out[6] on core_clk, scan_in[7] and scan_out[7] on ring_clk. The chain order
is in ``build/inquiline_aq/reports/scan_chains.txt``. Every scan flop has only
an inverting output, so each chain inverts at every stage. In shift mode
scan_enable and test_mode are high and both clocks run at 100 MHz. test_mode
bypasses both reset synchronizers, so the tester drives the resets directly and
changes them only while the clocks are stopped.
