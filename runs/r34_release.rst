R34: release run of 1.3.2, both layouts signed off
==================================================

One ``make signoff THREADS=8 RUN=R34 SIGNOFF_FLAGS=--record`` in a clean clone
of 887ee57, with an empty build folder, 2 h 43 min. The commit holds
views/1.3.2 (committed in a87b5bd from run R33); the commits after a87b5bd
change documents, run records and pictures only. Machine and tools as in R30's
record (AMD EPYC, 15 cores, 8 threads; Yosys 0.69+post, OpenROAD 26Q2, OpenSTA
3.1.0, KLayout 0.30.8, Verilator 5.046, Icarus Verilog 13.0, signoff 1.6d).

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  slack        36 of 36 items passed, 156 s
   SIGNOFF PASS inquiline_aq: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  rebuilt      11 of 11 items passed, 1 s
   SIGNOFF PASS inquiline_aq_eco: 31 passed; not applicable: antenna, levels, record
   make eco-signoff: every check passed
   make signoff: every check passed

Every own check passed on both layouts: floorplan and cells as placed, the
final database (0 and 11 of 552 spares used, SLVT 1.7%), slices in their
columns, scan shift (9,010 flops in 8 chains), the clock report at SS and FF
in both modes, the comparison of the timing models with flat timing (every
group of both layouts within +0.1 to +2.0 ps, 484 of 484 port checks agree),
the checks' bad inputs including the routed ones (17 passed; the stale shift
models leave 28 ports with a path in flat timing only, and the kit's gate
views leave 7,845 core_clk and 74 ring_clk pins without arrival) and the
four-state reset check (708 samples). The record check was not applicable
because the run wrote both configurations' figures into runs/signoff.csv
(committed as ee9b52e).

Repeatability
-------------

The rebuilt check found every view of both layouts equal to views/1.3.2: the
netlist, abstract, SDCs, spare list, placement listing and mask layer digests
byte for byte, and 0 differing entries in each of the four timing models. The
ECO stage added the same cell as in R33 (eco_hold_6443, HB4xp67, before
u_context.g_stream[9].param_q[7]/SI, hold from 1.0 to 85.3 ps). The routed and
placement pictures of revision 2 equal R33's byte for byte, so this record
keeps no copy (runs/r33_routed.png, runs/r33_placed.png). R33's intermediate
databases were not kept, so R34's were compared with them only through the
views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision 2
   * - setup at SS, TT, FF (func)
     - +36.2, +174.2, +231.7 ps
     - +36.2, +174.2, +231.4 ps
   * - hold at SS, TT, FF (func and shift)
     - +23.4, +14.3, +4.87 ps
     - +23.4, +14.3, +4.87 ps
   * - scan shift setup at SS
     - +734.5 ps
     - +734.5 ps
   * - cells placed, hold cells
     - 51,879 (552 spares), 908
     - 51,879, 908
   * - size check (buffers and ties aside)
     - 45,952 of at most 72,000
     - 46,169 of at most 72,000
   * - routed wire, vias
     - 322,787 um, 527,009
     - 323,060 um, 527,255
   * - clock slew at register pins (TT), port skew
     - 48.1 ps, 15.3 ps
     - 48.1 ps, 15.3 ps
   * - IR drop (VDD, VSS)
     - 1.40%, 0.86%
     - 1.40%, 0.86%
   * - power at TT on the workload
     - 43.7524 mW
     - 43.7529 mW
   * - DRC, router markers
     - 0 (22,123 stock), 0
     - 0 (22,121 stock), 0
   * - coverage, mutants
     - 99.8% lines, 99.7% branches; 30/30, 19/20
     - the same

The power check splits revision 2's 43.753 mW into clock network 5.126,
registers 5.688, combinational logic 6.368 and SRAMs 26.572 mW.
scripts/power_groups.tcl was not run on R34, so the spare cells' share stands
at R33's 0.063 mW.

Release runs of the command
---------------------------

``signoff run --release`` on R34's build at ee9b52e, which commits R34's
figures in runs/signoff.csv, one configuration a run, side by side at 6 cores
each:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS inquiline_aq: 31 passed; not applicable: frozen, antenna, levels
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS inquiline_aq_eco: 32 passed; not applicable: antenna, levels

Both layouts pass the release bars. The notes of both runs are those of R31:
typical-only SRAM views, LVS by metal tracing without device extraction, DRC
on 48 of 240 windows, 11 of about 27,700 compare points of the RTL comparison
resting on 20,000 random cycles, and control mutant 99 surviving (listed in
the verification notes).

CI (``bash .ci/run`` in a clean clone with an empty HOME, 4 threads) at
08ef561: ``ci: 9 passed, 0 failed``. Later commits change this record only.
