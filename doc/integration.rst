Inquiline-AQ integration notes
==============================

Inquiline-AQ is handed to the encoder subsystem as one hard block: a routed
ASAP7 layout with its abstract, timing models, netlist, parasitics, constraints
and ring register map. Its ports, records, registers and resets are specified in
the interface note. These notes give what the integrator needs beyond it.

Every figure names its run. Release 1.3.2 is revision 2 of the block (STATUS bit
2 for dropped beats, ID revision 2), made as a metal-only change of the base
layout: the cells, their places, fill, pins and clock tree are the base's, and
only the masks M1, V1, M2, V2, M3, V3 and M4 differ. The base is release 1.2's
RTL and constraints on a flow that gives the same layout on every clean build
(run record R30). Its figures come from run R34, one ``make signoff`` from a
clean clone that built the base and the change, gave every committed view
again and signed both off. The views were committed from run R33, which gave
the same figures, and are held to every later rebuild. Earlier releases have
the same outline, pins and targets (the README, section Earlier releases). The
outline and the pins have not changed since the outline was fixed at RTL
freeze. Sections below that name R26 give release 1.2's figures, which later
releases move by a few ps at most; the README gives the current ones.

Views
-----

``make views`` writes the base's views into ``build/inquiline_aq/views/`` from
the ECO stage's database, which is the one that sign-off judges, and ``make
eco-layout`` writes revision 2's into ``build/eco/rev2/build/inquiline_aq/views/``
from the changed layout (make signoff runs both). The views that show which
layout was released are committed under ``views/1.3.2/base`` and
``views/1.3.2/revision_2`` (``make release-views``, from run R33), and both
sign-off configurations hold every clean rebuild to them: each file below but
the parasitics, the GDS and the manifest must equal the rebuilt one, Liberty
figures within the command's tolerance (the rebuilt check). The mask layer
digests stand for the GDS. Each view's first line names the script that wrote
it, and no compared view names a run or a date. ``manifest.txt`` names the
run, the commit and the revision, the versions of the tools, the CPU and the
thread count, and the SHA-256 of every view. A release's views belong together
only when one manifest lists them all.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - inquiline_aq.lef
     - abstract with the outline, the signal pins on M4 and M5, the supply pins
       on M9, and the block's own shapes on M1 to M9 as obstructions
   * - inquiline_aq_func_slow.lib, inquiline_aq_func_fast.lib
     - timing models in functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
       each written in a session with only its own corner loaded
   * - inquiline_aq_shift_slow.lib, inquiline_aq_shift_fast.lib
     - timing models in shift mode at the same corners, with every scan_in
       checked against its clock and every scan_out timed from it
   * - inquiline_aq.v
     - final netlist with the scan chains, without taps and fill
   * - inquiline_aq.spef
     - parasitics extracted from the routed layout (not committed)
   * - inquiline_aq.gds
     - layout, with the SRAMs as empty cells (not committed)
   * - inquiline_aq_func.sdc, inquiline_aq_shift.sdc
     - the block's constraints in both modes
   * - inquiline_aq_spares.txt
     - every spare cell with its master, place, set, unit region and use:
       "free" in the base, and in revision 2 the function of each of the 11
       spares that it uses
   * - inquiline_aq_placement.txt
     - every instance's name, master, place, orientation and status, sorted
       (scripts/place_listing.tcl on the final database)
   * - inquiline_aq_layers.txt
     - for each layer and datatype of the GDS, the count and SHA-256 of its
       shapes, flattened and sorted (scripts/gds_digest.py), so that two
       streams of one layout compare although the file's header has a date
   * - manifest.txt
     - run, commit, revision, tools, CPU, threads and the digest of every file
       above (scripts/write_manifest.sh); committed, not compared

Outline and pins
----------------

The die is 190.458 x 119.07 um (1.6:1). The core is 186.138 x 114.75 um
(3,447 sites by 425 rows) inside a 2.16 um margin on every side, and holds the
cells, the six SRAMs and the power grid. The margin holds only the pin stubs
and the signal wires that reach them.

Pins are placed in bit order, 0.288 um (six tracks) apart. Each is a 0.024 um
wide rectangle reaching 0.084 um into the die from its edge. Positions are pin
centres in um from the die's south-west corner, taken along the edge (y on the
west and east edges, x on the north and south edges), as read from the database
of R09 and unchanged in R26.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - from
     - to
     - order along the edge
   * - pixel
     - west
     - M4
     - 46.860
     - 72.204
     - pix_tdata[0] to [79], pix_tuser[0] and [1], pix_tid[0] to [3], pix_tlast,
       pix_tvalid, pix_tready, from south to north
   * - record
     - east
     - M4
     - 54.636
     - 64.428
     - rec_tdata[0] to [31], rec_tlast, rec_tvalid, rec_tready, from south to north
   * - ring
     - north
     - M5
     - 55.596
     - 84.108
     - ring_rst_n, ring_clk, ring_in_valid, ring_in_data[0] to [47],
       ring_out_valid, ring_out_data[0] to [47], from west to east
   * - core clock
     - south
     - M5
     - 106.284
     - 106.284
     - core_clk alone
   * - core reset and test
     - south
     - M5
     - 107.580
     - 112.764
     - core_rst_n, scan_enable, test_mode, scan_in[0] to [7], scan_out[0] to [7],
       from west to east

The pixel and record groups are centred on their edges. The ring group is
moved west to clear the block-sum bank SRAM at the north edge (x 86.40 to
103.12 um), and core_clk east to clear the one at the south edge. core_rst_n
lies 1.296 um east of core_clk.

Keep-outs
~~~~~~~~~

The abstract lists the block's own shapes as obstructions, not a full cover.
On an abstract written from R09's database they cover about 87% of the outline
on M1, 91% on M2, 81% on M3, 74% on M4, 40% on M5 and M6, 11% on M7, 20% on M8
and 46% on M9, so a router sees free tracks between them. The parent must keep
these clear:

* The whole outline on M1 to M9, by a routing blockage over the block. The free
  tracks are gaps between the block's own wires, and its parasitics and timing
  models assume no neighbour in them. Pad, above M9, is left to the parent's
  grid.
* The layer's minimum spacing to the outline on M2 to M6, where the block's pin
  stubs and wires come within 0.016 um of the die edge. The block's M7 to M9
  shapes stop 2.12 um inside it.
* The pin layer in front of each pin group, over the ranges above (M4 on the
  west and east edges, M5 on the north and south edges), so that every pin is
  reached straight on.

Parent cells can abut the outline, since the block's rows and M1 shapes start
2.15 um inside it.

Supply
------

The power grid uses the M1 and M2 cell rails, straps on M8 and M9, and via
stacks down to the rails and the SRAMs' M4 supply bars (the plan, section
Floorplan). The M9 straps are the block's only supply pins. Positions are strap
centres from the die's south-west corner, with k counting from 0.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - VSS at
     - VDD at
     - extent
     - role
   * - M9
     - vertical
     - 1.6 um
     - 6.48 um a net, VDD and VSS 3.24 um apart
     - x = 3.78 + 6.48k (29 straps)
     - x = 7.02 + 6.48k (28 straps)
     - y 2.12 to 116.95 um
     - supply pins VDD and VSS
   * - M8
     - horizontal
     - 0.36 um
     - 6.48 um a net
     - y = 5.40 + 6.48k (18 straps)
     - y = 8.37 + 6.48k (17 straps)
     - x 2.98 to 186.02 um, broken at the SRAMs
     - inside the block, each on a cell rail of its own net

The parent's grid joins the straps from Pad, the routing layer above M9,
through V9 cuts along their length, or runs its own M9 straps onto their north
and south ends on the same pitch and offsets. The straps stop 2.12 um inside
the die edge, and the block has no shape on Pad.

The sign-off IR check of R26 fed each net at every M9 strap held at the supply,
at TT (0.7 V) on the workload's power of 43.75 mW, about 26.6 mW of it in the
SRAMs. The limit is 3% per rail for both levels together, which leaves the
parent's grid the rest.

.. list-table::
   :header-rows: 1

   * - rail
     - block's static drop (R26)
     - limit
     - left for the parent's grid
   * - VDD
     - 1.39% (9.7 mV)
     - 3% (21 mV)
     - 1.61% (11.3 mV)
   * - VSS
     - 0.87% (6.1 mV)
     - 3% (21 mV)
     - 2.13% (14.9 mV)

Because the check held every strap at the supply along its whole length, any
drop along a strap counts in the parent's share. A strap fed only at its two
ends adds the resistance of up to 57 um of 1.6 um M9 to the parent's side. The
block's figures are estimates, since the SRAM powers are the specification's.

Clocks
------

core_clk (888.89 ps) and ring_clk (5 ns) are asynchronous, and both run at
10 ns in shift mode. Setup uncertainty is 27 ps and hold uncertainty 8 ps. The
only data crossing is the ring stop's handshake behind two-flop synchronizers
(the plan, section Clocks and resets). Each clock has its own tree from its
pin. The block was closed with a BUFx2 driving every input, clock pins
included, which gives core_clk about 68 ps of slew at the pin (R13 on R09). A
slower edge lengthens the insertion delay.

The trees were measured with the project's clock report on the final database
of R26 with its extracted parasitics and 5% OCV. Arrivals are taken midway
between the early and late arrival of the rising edge. Skew is the spread of
those arrivals, and OCV skew is the latest late arrival less the earliest early
one. Port registers are counted by the clock report and by the sign-off
command's clocks check, which counts more of them on core_clk (141). Figures
in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - core_clk SS
     - core_clk FF
     - ring_clk SS
     - ring_clk FF
   * - registers
     - 8,841
     - 8,841
     - 184
     - 184
   * - insertion min / mean / max
     - 260.3 / 304.7 / 365.6
     - 155.4 / 182.9 / 219.9
     - 139.8 / 143.6 / 148.1
     - 80.4 / 83.4 / 85.9
   * - skew
     - 105.3
     - 64.5
     - 8.3
     - 5.5
   * - 2nd to 98th percentile
     - 41.2
     - 24.3
     - 8.1
     - 4.8
   * - OCV skew
     - 149.4
     - 89.5
     - 31.5
     - 17.8
   * - SRAM clock pins
     - 309.0 to 338.4
     - 184.1 to 207.9
     - none
     - none
   * - port registers, furthest from the mean (clock report, sign-off)
     - 19.5, 19.5
     - 18.5, 18.5
     - 3.8, 3.8
     - 2.5, 2.5
   * - worst slew at any tree pin
     - 51.9
     - 48.5
     - 28.4
     - 14.8

R26's database holds 902 hold cells (888 HB4xp67 and 14 BUFx2). Traced from
each cell to the start and end of its net chain, 142 sit behind input ports
(pix_tdata and ring_in_data mostly), 72 on scan links, 10 on nets that serve
both a scan input and logic, and 678 on functional paths. R22's 918 read 142,
87, 7 and 682 the same way. R18's held 6,482 BUFx2, 4,808 of them on scan
links (run R20).

Port budgets
~~~~~~~~~~~~

A budget is the part of the period given to the parent, set as an input or
output delay. For an input it is the latest arrival at the pin, and for an
output the time the parent needs from the pin to its capture register,
including setup. Minimum delays are 0 at every port, so the block meets hold
with no delay outside it, and the parent meets its own hold on the same
reference.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in and out
   * - pix_tvalid, pix_tdata, pix_tlast, pix_tuser, pix_tid, pix_tready
     - core_clk
     - 355 ps
   * - rec_tready, rec_tvalid, rec_tdata, rec_tlast
     - core_clk
     - 445 ps
   * - ring_in_valid, ring_in_data, ring_out_valid, ring_out_data
     - ring_clk
     - 2.25 ns
   * - scan_enable, test_mode, scan_in[0] to [6], scan_out[0] to [6]
     - core_clk
     - 266.667 ps (30% of the period)
   * - scan_in[7], scan_out[7]
     - ring_clk
     - 1.5 ns (30%)
   * - every port but the resets, shift mode
     - core_clk or ring_clk at 10 ns
     - 3 ns (30%)
   * - core_rst_n, ring_rst_n
     - none
     - at most 888.89 ps to the first synchronizer stage (7 ns in shift mode),
       clock latency ignored, no hold check

The budgets count from the clock pin of the register whose arrival lies nearest
the mean register arrival (``at_mean_arrival`` of the sign-off command's SDC
helpers). At the parent's level a budget therefore counts from the clock edge at
the block's pin plus the mean insertion delay of the table above. The register
is chosen afresh in every timing session, and in a session with one corner it
is the one nearest that corner's mean.

The timing models carry this reference, counted from the block's clock pin
(after the driver that the SDC names), as the rising max_clock_tree_path (late)
and min_clock_tree_path (early) of each clock pin. The table gives the
reference insertion in release 1.3.2's models (written by R33, rebuilt equal by
R34), with the 5% derates. Func and shift models give the same figures, since
the clock gates pass the clock alike in both modes.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - early, late insertion (ps)
   * - core_clk, SS
     - 272.6, 316.6
   * - core_clk, FF
     - 165.7, 190.4
   * - ring_clk, SS
     - 123.8, 142.8
   * - ring_clk, FF
     - 72.4, 83.6

The models already hold the block's 5% derates, so the parent sets a derate of
1.0 on the block's cell. With the parent's own derate on it, clock-to-output is
derated twice, which is pessimistic. Against flat timing of the same database
the models of both layouts agreed within 2.0 ps in every port group, at SS and
FF and in both modes, and every port has a path in both or in neither
(``make compare-views``, R33 and R34). Where they differed they read more
slack than flat timing, never less, so the parent should keep 2.5 ps of margin
at the block's pins.

In shift mode scan_enable holds the SE pin of every clock gate at 1. The kit's
clock gate views carry a condition on the falling CLK-to-GCLK arc that makes
OpenSTA drop the gate's rising arc in that case, which would leave every
register behind a gate untimed. The flow and the models read copies of the
views without that condition, as the sign-off timing does. A parent that
times the block flat in shift mode with OpenSTA needs the same change to the
kit's SEQ Liberty.

The SDC
drives every input from BUFx2_ASAP7_75t_R and loads pix_tready with 2 fF, the
record and ring outputs with 6 fF and scan_out with 4 fF (every output with
4 fF in shift mode). Every output comes from a register, and every input but
rec_tready goes straight to one (the interface note, section Ports).

Resets
------

core_rst_n and ring_rst_n are asynchronous, active low, and synchronized to
their own clocks. Each must stay low for at least 20 ns (four ring_clk cycles)
with both clocks running, and acts and releases from the second or third rising
edge of its clock. The interface note, section Resets, gives the full rules.

.. list-table::
   :header-rows: 1

   * - reset
     - alone it
     - first access after the release
   * - core_rst_n
     - Lowers pix_tready and rec_tvalid one edge before the core logic is reset.
       It drops every open frame with its records, returns the contexts to their
       reset values and STATUS to 0. Ring accesses that the core handles
       meanwhile are answered RETRY, and a result held by the ring node is
       discarded.
     - Both histogram banks are cleared with pix_tready low, and the interface
       note gives the edge at which pix_tready rises. The contexts must be
       written again before a frame needs other than their reset values
       (CTX_RECIP resets to 0).
   * - ring_rst_n
     - Holds ring_out_valid low, so flits arriving meanwhile are lost, and
       clears the node's held access and its handshake into the core. A write
       that the core had already performed stays performed. The core and both
       streams run on.
     - The first request to this node starts a new access and is answered
       RETRY.
   * - both
     - does both of the above
     - as for each

In test mode the raw resets are used. The tester changes them only while both
clocks are stopped.

Test
----

Functional mode holds test_mode and scan_enable low. In shift mode both are
high and both clocks run at 100 MHz. scan_enable is also the test enable of
every clock gate, and test_mode hands both resets to the tester.

Full scan has eight chains. They are stitched by placement from west to east
and stitched again at the tree stage, leaf by leaf along each clock tree, so
that a link joins flops on one leaf buffer wherever it can. Each chain stays on
one clock. Lengths are those of the tree stage's order in R26.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (R26)
   * - 0, 1, 2, 4, 5, 6
     - core_clk
     - 1,262
   * - 3
     - core_clk
     - 1,261
   * - 7
     - ring_clk
     - 177

These are 9,010 scan flops, the 46 spare flops among them. The 15 flops of the synchronizers are plain flops
outside the chains, so no chain ends on a first stage. The tree stage writes
the final order to ``build/inquiline_aq/reports/scan_chains_tree.txt``, one line
a flop with its chain, from scan_in to scan_out (``scan_chains.txt`` holds the
placement's order, which the final database no longer has). This file is not
among the views.

Every scan flop is an SDFH cell with only the inverting output QN, which drives
the next SI with no inverter between. A bit flips at every stage, so a pattern
leaves the chains of 1,262 flops unchanged and chains 3 and 7 inverted. The
shift simulation passed through all 9,010 flops on the final database of R26.
Shift mode met setup by 735 ps at SS and hold by 2.3 ps in R26.

Ring registers
--------------

The block is one node of the register ring, and a flit passes it in two ring_clk
cycles. The netlist is built with NODE_ID 0, so the block answers requests to
node 0 and ID reads 0x41510200 in revision 2 (0x41510100 in revision 1, releases
1.0 to 1.2). Software tells the revisions apart by ID bits 15:8. Revision 2 adds
STATUS bit 2, set when a pixel beat is dropped because no frame is open
(interface note, section Dropped beats). Revision 1 reads it as 0. Another node
number needs a new run from synthesis.

The register map is in the interface note, section Register map. It holds ID and
STATUS, and for each of the sixteen streams a context word CTX_PARAM (w, s,
base and dmax) and its reciprocal CTX_RECIP. A context write applies to frames
whose first beat is accepted more than four core cycles after the core performs
it (section Stream context).

Every access crosses into the core domain and takes two requests. The first is
answered RETRY and starts the access. The same request repeated (the same write
bit and address, and for a write the same data) is answered OK with the read
data or the echoed write data once the core has answered, and RETRY until then.
The rules, among them that the node serves one polling requester at a time, and
the time an access takes are in the interface note, section Ring accesses.

Spare cells and ECOs
--------------------

The layout carries 23 spare sets for a later metal-only change, placed so that
every unit's registers have a set of their clock domain within 30 um (the plan,
section Spare cells). Each set holds 20 gates (INVx1, NAND2x1, NOR2x1, AND2x2,
OR2x2, AOI21x1, OAI21x1 and XNOR2x2 two each, AO21x1, OA21x2, MAJx2 and
AOI22x1 one each), one BUFx4f, two SDFHx1 and one TIELOx1, all of the LVT
flavour. ``views/inquiline_aq_spares.txt`` lists every spare cell with its
master, the lower left corner of its place in um, its set and its unit region,
and the manifest names it with the other views.

* Every input of a set is on the set's tie net, spare_<set>_tie, which its
  TIELOx1 drives. Outputs are open. A change takes a gate off the tie net and
  connects it in metal only.
* The spare flops are on the scan chains and each is clocked from a leaf of its
  domain's tree (ring_clk in the ring stop's set, core_clk elsewhere). A change
  that uses one connects its D and takes its QN, which also feeds the next SI.
  No clock net and no chain order changes.
* The spare cells are FIRM, and the gates, buffers, tie cells and tie nets are
  dont_touch in the database, so that no repair of the flow resizes, moves or
  removes them.

The flow's ECO stage (flow/eco.tcl) repairs what fails on the extracted
parasitics of the routed database with explicit edits (threshold and size
swaps, buffers, hold cells), routes only the nets that it changed and keeps
the tree's non-default rule on the clock nets. It changes nothing on a passing
database and never uses or moves a spare cell. A functional change is a script
of its own on this release's database.

Revision 2 is such a change (the plan, section Metal-only ECO). Its RTL and
bench changes are patches in eco/, and eco/map_spares.tcl and
eco/route_changed.py make it on the base's final database. It uses 11 spare
cells and rewires two base gates:

.. list-table::
   :header-rows: 1

   * - cells
     - set
     - function in revision 2
   * - spare_ingest1_SDFHx1_1
     - ingest1
     - register u_front.u_ingest.drop_q (a beat was dropped)
   * - spare_ingest1_AND2x2_1, _NAND2x1_2, _AOI21x1_1
     - ingest1
     - drop_q's next state, the ingest's drop condition
   * - spare_ingest1_BUFx4f_1
     - ingest1
     - drives drop_q's inverted output to the context
   * - spare_block_sums3_SDFHx1_2
     - block_sums3
     - register u_context.status_q[2] (STATUS bit 2)
   * - spare_block_sums3_INVx1_2, _AO21x1_1, _AOI21x1_2
     - block_sums3
     - bit 2's set, clear and reset
   * - spare_context1_NOR2x1_1, _OR2x2_2
     - context1
     - bit 2 in a STATUS read
   * - _65311_ (AOI21x1), _65334_ (NOR2x1)
     - base cells
     - swap the constants of ID bits 8 and 9

The sets left are complete except ingest1 (19 cells left), block_sums3 (20) and
context1 (22). 541 of the 552 spare cells remain. 28 nets were routed again, all
of them nets whose pins the change moved, on M2 to M4.

Estimates and checks not run
----------------------------

* SRAM timing rests on the fakeram views, which are typical only and are read
  at every corner with a 10% derate instead of 5%. Every path through an SRAM,
  flat or in a timing model, is an estimate.
* SRAM power is the specification's (2.0 mW per 256x128, 0.9 mW per 128x64,
  0.7 mW per 256x32), so the power and the static IR drop are estimates.
* Nothing checked the block inside the parent: no placement, pin access, grid
  connection, IR drop or timing at the subsystem level.
* There are no multi-corner SRAM models, no crosstalk analysis, no dynamic IR
  drop and no check of current density.
* DRC ran on 48 of the die's 240 windows. LVS traces metal to cell pins without
  device extraction. The kit's SRAMs have no layout, so the GDS holds them as
  empty cells.
* Hold passes at FF with +4.87 ps inside the block (R34), within the 8 ps
  uncertainty. A top that reads the block flat should expect hold inside the
  block to need the few ps that flat timing across a hierarchy can cost.
* The comparison of the models with flat timing checks each port group's worst
  slack and whether each port has a path in both views, not each port's
  slack.
