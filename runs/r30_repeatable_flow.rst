R30: why rebuilds parted, the fix, and the build whose views were committed
==========================================================================

Run R29 rebuilt release 1.2's commit content and did not give R26's layout:
setup +27.3 ps against +35.7 ps, 906 hold cells against 902. This record
finds the step that varies, shows the fixed flow repeating stage by stage from
one checkpoint, and gives the clean build (R30) whose views are committed
under views/1.3.1 and held to every later rebuild.

Machine and tools of every run below (scripts/tool_versions.sh):

.. code-block:: text

   yosys           Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   openroad        26Q2 (binary SHA-256 f18d86b9f81f21a9...)
   opensta         3.1.0
   klayout         KLayout 0.30.8 (Python module 0.30.12)
   verilator       Verilator 5.046 2026-02-28 rev conda-forge build 0
   icarus_verilog  Icarus Verilog version 13.0 (stable) (v13_0)
   signoff         signoff 1.6d
   cpu             AMD EPYC, 15 cores; every stage at 8 threads

R26 and R29 recorded no tool versions, CPU or machine, so whether they ran on
the same machine or the same tool builds cannot be told from their records.
The cause below needs neither to differ.

Where R26 and R29 part
----------------------

Both builds were kept. Their files compared byte for byte:

.. code-block:: text

   1_synth.v same        2_1_floorplan.odb same   2_2_pdn.odb same
   2_3_scan.odb same     2_4_slices.odb same
   3_place.odb DIFF      4_cts.odb DIFF           5_1_groute.odb DIFF ...

So they part at placement, one stage before the global route where R29's
record first saw a difference (in the hold buffer count). The two placed
databases, written as DEF, differ in four lines: the orientations of two pairs
of port buffers, each pair stacked at one x on one net:

.. code-block:: text

   R26  load_slew4588 BUFx16f_ASAP7_75t_R ( 48600 26460 ) FN    R29  ... N
   R26  load_slew4589 BUFx16f_ASAP7_75t_R ( 48600 22680 ) N     R29  ... FN
   R26  load_slew4632 BUFx16f_ASAP7_75t_R ( 31212 27000 ) N     R29  ... FN
   R26  load_slew4633 BUFx16f_ASAP7_75t_R ( 31212 23220 ) FN    R29  ... N

Both logs report the same mirroring (``Mirrored 12493 instances``, HPWL
267,481.6 to 265,014.0 um): the same count and length, with the flip given
to the other buffer of each pair. Everything before the mirroring step prints
identically in the two logs.

The cause
---------

optimize_mirroring (the placer's command, run at the end of the placement
and clock tree stages) collects every net into a hash table keyed by the
net's address, copies the table into a list in the table's order, and sorts
the list by half-perimeter with an unstable sort. Among nets of equal length
the visiting order therefore follows the addresses that the process happened
to allocate, which depend on what ran before in the same process (the
multi-threaded global placement and repair among it). The first net visited
decides which cell of a pair is flipped; once one is, flipping the other gains
nothing. (Read in OpenROAD's public source of the command; the installed
binary's version names only the quarter, 26Q2.)

The same stage run three times side by side on this machine, each in a folder
of its own at 8 threads, from R29's 2_4_slices.odb, with the flow of f92acda
(optimize_mirroring):

.. code-block:: text

   run1 vs run2: 4 instances differ
   run1 vs run3: 11 instances differ
   run2 vs run3: 11 instances differ
   Mirrored 12492 / 12492 / 12493 instances
   3_place.odb SHA-256: cdfeeb6a..., 424c66d1..., 6eb0931a...

Every difference is an orientation of a load_slew BUFx16f in a vertical stack
of them on one net. The same command run three times in fresh processes on
one saved database gave identical results, which is why a short test does not
show it.

The fix
-------

flow/mirror.tcl does the same thing in an order that the design fixes: nets
of signal use with at most 100 cell pins, longest first and by name among
equal lengths; cells in the order their pins are found on a box's edge; a cell
is flipped about its vertical axis where the half-perimeter of its nets does
not grow. The placement and clock tree stages call it in place of
optimize_mirroring. Nothing is given away: it flips 12,493 of 46,396
candidates at placement (optimize_mirroring: 12,492 or 12,493) and 13,964 at
the clock tree stage (R29: 13,963). The placement stage's
slack (-20.9 ps WNS, -169.88 ps TNS before the tree) is R29's.

Three repeats from one checkpoint
---------------------------------

``scripts/repeat_stage.sh STAGE START OUT 3 8`` runs a stage three times side
by side at 8 threads with FLOW_STEP_DUMPS set, so that the stage writes its
database after each step, and compares the runs after each step: the placement
listing (scripts/place_listing.tcl: every instance's name, master, place,
orientation and status), the netlist and, after a global route, the guides.
With the fix (d196282):

.. code-block:: text

   place, from R29's 2_4_slices.odb
   3_place_1_global_placement: listing identical v identical
   3_place_2_spares: listing identical v identical
   3_place_3_scan_stitch: listing identical v identical
   3_place_4_repair_design: listing identical v identical
   3_place_5_detailed_placement: listing identical v identical
   3_place_6_mirroring: listing identical v identical
   timing summary (3_place_slack.rpt): identical
   3_place.odb: 50e9b18c... in all three

   clock tree, from run 1's 3_place.odb
   4_cts_1_tree ... 4_cts_7_mirroring: listing identical v identical (7 steps)
   timing summary (4_cts_timing.rpt): identical
   4_cts.odb: 644b806c... in all three

   global route, from R29's 4_cts.odb
   5_1_groute_1_global_route: listing identical v identical guide identical
   5_1_groute_2_repair_design: listing identical v identical
   5_1_groute_3_repair_setup: listing identical v identical
   5_1_groute_4_repair_hold: listing identical v identical
   5_1_groute_5_detailed_placement: listing identical v identical
   5_1_groute_6_incremental_route: listing identical v identical guide identical
   5_1_groute_7_fresh_route: listing identical v identical guide identical
   timing summary (5_route_timing.rpt): identical
   5_1_groute.odb: f70c1bf0... in all three

The comparison was seen to fail: run again on the old flow's three placement
runs (``REPEAT_COMPARE_ONLY=1``, after the script learnt to compare the stage's
output database too and to fail without step databases), it reports
``run1: no step databases`` and ``final: listing DIFFERS (8 lines between run1
and run2)`` and exits 1; on the fixed flow's runs it exits 0.

The global route stage repeated from R29's checkpoint with the unchanged
script too (its worst slacks equal R29's: +17.5 ps setup at SS, +6.0 ps hold
at FF). Its repair is not what varied. The three databases of each stage are
byte-identical, and R30's make run, in another folder, wrote the same
3_place.odb and 4_cts.odb as the repeats.

The build whose views were committed
------------------------------------

R30 is ``make release-views THREADS=8 RUN=R30`` in a clean clone with an
empty build folder, 1 h 51 min. It was started at d196282, and the clone was
fast-forwarded to 1a7728c during synthesis, before any changed file was read
(the commit changes scripts/mark_spares.py only, which runs at the end). It
built the base and revision 2, wrote both views folders and copied them into
views/1.3.1, which 5196768 commits; the manifests name R30 and 1a7728c.
Revision 2 took the same 11 spares and two base gates as in R29, 28 nets
changed and 28 routed, masks changed M1 V1 M2 V2 M3 V3 M4, 0 design-rule
markers on the changed nets. The two layouts' mask digests differ in layers
19, 20, 21, 25, 30, 35 and 40 only (M1, M2, V1, V2, M3, V3, M4).

Before the views were committed, the rebuilt check was tried on a scratch
pair of views with one Liberty value changed (273.79846 to 9273.79846 in a
clock arc). It failed on that file, ``1 entries differ ... (273.79846 against
9273.79846)``, and passed on the abstract and the spare list.

Sign-off's slack check, run on R30's build alone (``--only slack``), found the
hold miss that run R31 then confirmed:

.. code-block:: text

   base:        setup_slack_func_SS_ns=0.036539 hold_slack_func_SS_ns=0.00037   hold_slack_func_FF_ns=0.004152
   revision 2:  setup_slack_func_SS_ns=0.036539 hold_slack_func_SS_ns=-0.000211 hold_slack_func_FF_ns=0.004157
   SIGNOFF FAIL inquiline_aq_eco (not signed off): 0 passed; failed: slack

Run record R32 gives the path and a trial of the ECO stage that repairs it.

Revision 2's timing models against flat timing (scripts/compare_views.tcl on
R30's revision 2 build, one mode and corner a session, at 4 threads):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - largest difference, setup
     - largest difference, hold
     - worst flat hold
   * - func, SS
     - +1.9 ps (pix_in, rec_tready, ring_in)
     - +1.9 ps (pix_tready, rec_out, ring_out)
     - -0.2 ps (scan_test)
   * - func, FF
     - +0.8 ps
     - +0.8 ps
     - +6.8 ps (scan_test)
   * - shift, SS
     - +1.9 ps
     - +1.9 ps
     - +51.4 ps (pix_in)
   * - shift, FF
     - +0.8 ps
     - +0.8 ps
     - +14.6 ps (pix_in)

In every port group the model reads at most 1.9 ps more slack than flat
timing, never less (``compare_views: every group within 5.0 ps`` in all four).
The resets group has no hold figure in either view, since its hold is false by
constraint.

This record has no layout picture of its own: R31 rebuilt R30's databases
byte for byte, so runs/r31_routed.png and runs/r31_placed.png show R30's
layout too.
