R31: release run of 1.3.1, the base signed off and revision 2 short of hold
=============================================================================

One ``make signoff THREADS=8 RUN=R31 SIGNOFF_FLAGS=--record`` in a clean clone
of 5196768, the commit that holds views/1.3.1, with an empty build folder and
an empty HOME, 2 h 04 min. Machine and tools as in R30's record (AMD EPYC, 15
cores, 8 threads; Yosys 0.69+post, OpenROAD 26Q2, OpenSTA 3.1.0, KLayout
0.30.8, Verilator 5.046, Icarus Verilog 13.0, signoff 1.6d).

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed
   SIGNOFF PASS inquiline_aq: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  rebuilt      11 of 11 items passed
   FAIL  slack        34 of 36 items passed
   SIGNOFF FAIL inquiline_aq_eco (not signed off): 30 passed; failed: slack; not applicable: antenna, levels, record
   make eco-signoff: failed: signoff
   make signoff: failed: eco-signoff

Every own check passed on both layouts: floorplan and cells as placed, the
final database with 0 and 11 of 552 spares used, slices, scan shift (9,010
flops in 8 chains), the clock report at SS and FF in both modes, the checks'
bad inputs and the four-state reset check (708 samples). The record check was
not applicable because the run wrote both configurations' figures into
runs/signoff.csv (committed as ed5e863).

Repeatability
-------------

R31's databases equal R30's byte for byte from synthesis to the ECO stage
(1_synth.v, 2_4_slices.odb, 3_place.odb, 4_cts.odb, 5_1_groute.odb,
5_route.odb, 6_final.odb, 6_eco.odb, 6_eco.def, 6_eco.v). The two SPEF files
differ only in their date line. The rebuilt check compared the netlist,
abstract, four timing models, both SDCs, spare list, placement listing and
mask layer digests of each layout with R30's committed views, and every one
equals (Liberty entries: 0 differ).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 1.2.1)
     - revision 2
   * - setup at SS, TT, FF (func)
     - +36.5, +173.8, +232.0 ps
     - +36.5, +173.7, +231.5 ps
   * - hold at SS, TT, FF (func and shift)
     - +0.37, +5.3, +4.15 ps
     - -0.21, +5.2, +4.16 ps
   * - scan shift setup at SS
     - +734.5 ps
     - +734.5 ps
   * - cells placed, hold cells
     - 51,878 (552 spares), 907
     - 51,878, 907
   * - spares used; cells added, removed, moved, resized
     - 0 of 552
     - 11 of 552; 0, 0, 0, 0
   * - nets changed, rerouted; masks changed
     -
     - 28, 28; M1 V1 M2 V2 M3 V3 M4
   * - routed wire, vias
     - 322,785 um, 526,987
     - 323,057 um, 527,233
   * - every tree pin at SS, FF (func)
     - 51.4, 47.9 ps
     - 51.4, 47.9 ps
   * - clock slew at register pins (TT), port skew
     - 48.1 ps, 15.4 ps
     - 48.1 ps, 15.3 ps
   * - IR drop (VDD)
     - 1.40%
     - 1.40%
   * - power at TT on the workload
     - 43.7513 mW
     - 43.7518 mW
   * - DRC, router markers
     - 0 (22,121 stock), 0
     - 0 (22,119 stock), 0
   * - coverage, mutants
     - 99.8% lines, 99.7% branches; 100%, 95%
     - the same

Power split (scripts/power_groups.tcl on each sign-off run's power check, as
annotated):

.. list-table::
   :header-rows: 1

   * - group
     - base
     - revision 2
   * - clock network
     - 5.125 mW
     - 5.125 mW
   * - registers
     - 5.688 mW
     - 5.688 mW
   * - combinational logic
     - 6.367 mW
     - 6.367 mW
   * - SRAMs
     - 26.572 mW
     - 26.572 mW
   * - total (split against the check)
     - 43.751 mW (-0.00%)
     - 43.752 mW (-0.00%)
   * - of it spare cells
     - 0.063 mW
     - 0.063 mW

Revision 2 adds 0.5 uW (the power check's 43.7518 against 43.7513 mW), less
than the split's rounding in every group.

The hold miss
-------------

Revision 2's only failing items are hold at SS in func and shift mode, both on
scan_in[5] into u_context.g_stream[9].param_q[7]/SI: 0.21 ps short, against
+0.37 ps on the same path in the base. The data path and the capture clock are
unchanged; the port's budget counts from the register at the mean clock
arrival, and after the metal change sign-off takes another register, 0.6 ps
earlier. Run record R32 gives the path, why the ECO stage passed it, and a
trial that repairs it.

New paths of revision 2, in flat timing on R30's revision 2 database (equal to
R31's) with the flow's extraction, func mode, one corner a session:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS
     - hold at SS
     - hold at FF
   * - drop_q (spare_ingest1_SDFHx1_1/D)
     - +642.1 ps
     - +75.1 ps
     - +32.4 ps
   * - status_q[2] (spare_block_sums3_SDFHx1_2/D)
     - +330.3 ps
     - +107.4 ps
     - +48.5 ps
   * - resp_data_q[2]
     - +312.3 ps
     - +45.4 ps
     - +14.9 ps
   * - result_data_q[8], [9]
     - +740.4, +736.1 ps
     - +196.6, +131.2 ps
     - +104.4, +64.6 ps

runs/r31_routed.png is the base's routed layout and runs/r31_placed.png its
cells by unit, with the spares white.

Release runs of the command
---------------------------

``signoff run --release`` on R31's build at ed5e863, which commits R31's
figures in runs/signoff.csv, one configuration a run, side by side:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS inquiline_aq: 31 passed; not applicable: frozen, antenna, levels
   PASS  rebuilt      11 of 11 items passed, 1 s
   FAIL  slack        34 of 36 items passed, 196 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL inquiline_aq_eco (not signed off): 31 passed; failed: slack; not applicable: antenna, levels

The base passes the release bars with the record check; revision 2 fails them
on the same slack items. CI (``bash .ci/run`` with an empty HOME, 4 threads)
at ed5e863: ``ci: 9 passed, 0 failed``. Later commits change documents, run
records and scripts/repeat_stage.sh, which no stage of make runs.
