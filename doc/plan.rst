Inquiline-AQ plan
=================

Inquiline-AQ is the adaptive quantization engine of the video transcoding SoC. It
measures the spatial activity of every 16x16 luma block of up to sixteen
interleaved streams and picks one QP offset per frame for the encoders' rate
control. It is one flat block on ASAP7, closed at 1.125 GHz (888.89 ps) at SS,
0.63 V, 100 C with 5% OCV, and hold also at FF. It holds six SRAMs.

What is visible at the ports and registers, including every formula and its
rounding, is in the interface note. This plan covers the units,
their pipeline and schedules, the clocks and resets, and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - storage
   * - ingest
     - aq_ingest
     - pixel slave, frame and row tracking, rule checks, word assembly, slot launch,
       seam and drain
     -
   * - line buffers
     - aq_line_buffer
     - previous two rows of 8-bit samples
     - 2 x fakeram_256x128
   * - edge lanes
     - aq_edge_lane (8)
     - 3x3 Sobel magnitude of one sample a cycle each
     - sliced pipeline registers
   * - block sums
     - aq_block_sums
     - per-word sums, read-modify-write of block-column partial sums
     - 2 x fakeram7_128x64
   * - activity
     - aq_activity
     - A from the finished block's sums
     -
   * - log
     - aq_log
     - L from A
     -
   * - histogram
     - aq_histogram
     - 512 bins of 16 bits per frame, increment, sweep and clear
     - 2 x fakeram7_256x32
   * - offset search
     - aq_search, aq_candidate_lane
     - mean, shared bin term, candidate lanes, three sweeps, decision
     - sliced product and accumulator registers
   * - records
     - aq_record_out
     - block and decision records, FIFO, credits, record master
     -
   * - context
     - aq_context
     - 16-entry context table, two frame copies, status word, core side of the
       ring handshake
     -
   * - ring stop
     - aq_ring_stop
     - ring node on ring_clk, access rules, request side of the handshake
     -

The wrappers aq_clock_gate (ICG cell), aq_sync_bit (two-flop synchronizer),
aq_reset_sync (reset synchronizer) and aq_sram_lb, aq_sram_bank and aq_sram_hist
(the three SRAMs) are the only modules that name kit cells or macros.

Word slots
----------

Two pixel beats of one row form a word: 16 samples, one block column. The core
runs a free-running two-cycle phase after reset. A word, or a seam or drain step
that stands in for one, is launched only on phase 0. Every SRAM is read on phase 0
and written on phase 1, so no read and write ever meet on a single port, whatever
gaps there are in the pixel stream. At eight samples a cycle one word is launched
every slot, and a frame of width W and height H takes W H / 16 slots.

Line buffers
~~~~~~~~~~~~

A line buffer word holds the 16 rounded 8-bit samples of one word (128 bits), at
address c for block column c. Row y is written to buffer y mod 2. While row y
arrives, slot c reads address c of both buffers (rows y-1 and y-2) on phase 0 and
writes the new word into buffer y mod 2 on phase 1, after its read. Each buffer so
has at most one read and one write per slot. Every word read fans out to all eight
edge lanes, which is why the lanes sit between the two buffers.

Edge lanes
~~~~~~~~~~

Row y's arrival forms E of row y-1. The 3x3 window of a word needs the first column
of the next word, so E of word c is formed in the slot after word c. Lane i forms E
for samples i and i+8 of the word in the slot's two cycles. The top border replaces
row y-2 by row y-1 when y-1 = 0. The bottom border replaces the incoming row by row
H-1 in the seam or drain. Left and right borders replicate the first and last sample
of the row. Each lane keeps its window, gradient and energy registers as one slice.

Block sums
~~~~~~~~~~

A bank entry holds one block column's partial sums {Sx 18, Sxx 28, SE 18}, 64 bits,
in bank c mod 2 at address c div 2. A slot's read-modify-write for column c adds
row y's Sx and Sxx (delayed by one slot) and E of row y-1, so both arrive together.
On a row with y mod 16 = 0 the entry plus the last E row is a finished block, which
goes to the activity unit, and the entry is written fresh with row y's sums. A bank
entry is read on phase 0 and written on phase 1 three cycles later, so the
read-to-write distance is odd. Consecutive slots on one bank (a row wrap with an odd
number of block columns, such as width 720) use different addresses and fall on
alternate cycles, and one column is never read again within four slots, so no
forwarding is needed.

Frame seam and drain
~~~~~~~~~~~~~~~~~~~~

E of a frame's last row needs the bottom border, and its blocks finish only then.
This seam row runs in lockstep with the next frame's row 0: slot c of row 0 writes
the new word, reads the old rows H-2 and H-1, and the read-modify-write finishes the
old block and writes the new frame's fresh entry. Back-to-back frames of equal
width so run at eight samples a cycle with no bubble.

* No first beat within 64 cycles of a frame's last beat: the seam runs alone (drain).
  A first beat that arrives during a drain waits for the drain to end.
* A narrower next frame: the old frame's remaining columns are finished alone after
  row 0 ends, and row 1 waits for them.
* A wider next frame: the seam ends at the old width and row 0 goes on alone.
* Row 0 stalls for 64 cycles during a seam: the old frame's remaining columns are
  finished alone, and row 0 then resumes without a seam.
* The seam or drain that finishes a frame's last block row starts only when the
  offset search holds no frame, so the frame's search starts as soon as its last
  block is counted. The next frame's first beat waits with it.
* The seam and drain make records without taking a beat, so they advance one
  column only when the record FIFO has room (see Records).

Every block carries its frame's parity, so the activity unit and the records use the
right frame copy of the context during the seam.

Activity and log
~~~~~~~~~~~~~~~~

A finished block gives 256 Sxx - Sx^2 (36 bits, never negative), rounded and
shifted by 8, plus w SE. The log unit finds the leading one of A + 1 with a priority
encoder and looks up the next four bits in a 16-entry constant table. Both are
pipelined to fit the 888.89 ps period with the multipliers split across stages.

Histogram
~~~~~~~~~

Frame parity p counts into bank p. A histogram word holds bins 2i (bits 15:0) and
2i+1 (bits 31:16). An increment reads on phase 0 and writes on phase 1, three cycles
later. A block arrives at most once a slot, so a block's read can come before the
previous block's write. The increment compares word addresses (L bits 8:1), and on a
match takes the pending word rather than the stale read, which covers two blocks in
one bin and two blocks in the two bins of one word.

ΣL (25 bits) and N (16 bits) accumulate per bank as blocks are counted. After the
frame's search, the bank is cleared by 256 writes. Both banks are cleared after
every core reset with pix_tready low. A frame's first beat waits until its bank is
clear.

Offset search
~~~~~~~~~~~~~

The search starts at a frame's last block. M = min(511, (ΣL R) >> 32), base N and
s M are formed one after another by one shared radix-4 serial multiplier, which
takes about 25 cycles and saves about 2,500 cells over a pipelined 25 x 32 one. A sweep reads one histogram word a cycle. A shared
stage forms u = s (L - M) + 128 for both bins of the word, registers it, and fans it
out to every candidate lane. Each lane adds 64k for its own offset k, shifts,
clamps to +-dmax, adds base, clamps to 0 to 51, multiplies by each bin's count and
adds both products to its accumulator, a one-cycle loop. After the sweep each lane
compares its sum with base N.

Each sweep narrows the interval [a, b] that holds the largest passing offset, with
a = -65 standing for "none passes". Lane i (1 to C) tests a + i S if that is at most b.
The new interval is [t, t' - 1], with t the largest passing test (or a) and t' the
smallest failing test (or b + 1). The strides are S1 = ceil(130 / (C + 1)),
S2 = ceil(S1 / (C + 1)) and S3 = 1, so three sweeps always decide, for any C from 6 to
16. A final a of -65 reports -64 with the over-budget flag. Because S(k) never falls
as k grows, the result is the largest passing k of the interface note, for any C.

Decision budget: about 25 cycles for the serial products, three sweeps of 256 reads
and about 8 pipeline cycles each, and a few cycles to the port, about 830 cycles in
all against 900. The bench measures 837 at eight lanes; at 11 lanes and more two
sweeps decide and the third is skipped.

Records
~~~~~~~

Block and decision records share a 16-entry FIFO in front of the record master.
Block records take priority. The ingest may launch a slot that will finish a block
only when the FIFO has a free entry that no record in flight has reserved, so the
FIFO never overflows and pix_tready falls when the records back up. A decision is
written only into an unreserved free entry.

Unit interfaces
---------------

These signals join the units inside the top. All are on core_clk.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - first_accept, first_accept_stream[3:0]
     - ingest, context
     - a first beat was accepted at the port; the context copies the stream's entry into
       its pending copy, because the beat may wait in the input queue
   * - frame_start, frame_parity
     - ingest, context and histogram
     - pulse when a first beat leaves the input queue and opens its frame; the context
       moves the pending copy into frame copy frame_parity, and the histogram marks that
       bank busy
   * - bank_free[1:0]
     - histogram, ingest
     - bank p is clear and free; a first beat of parity p waits for it
   * - search_ready
     - search, ingest
     - no frame is held by the search and no frame end is on its way to it
   * - blk_valid, blk_end, blk_error, blk_parity, blk_stream[3:0], blk_col[7:0],
       blk_row[7:0], blk_sx[17:0], blk_sxx[27:0], blk_se[17:0]
     - block sums, activity
     - one finished block; blk_end marks the frame's last block. A frame that ends in
       error sends one item with blk_error and blk_end high and no block after its
       last reported block
   * - rec_room, rec_reserve
     - records, ingest
     - rec_room (registered) says at least two FIFO entries are free and unreserved;
       rec_reserve reserves one for a slot that will finish a block
   * - ctx_w[1:0][7:0], ctx_s, ctx_base, ctx_dmax, ctx_recip
     - context, activity and search
     - the two frame copies, indexed by parity

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - logic
   * - core_clk
     - 888.89 ps
     - 10 ns
     - everything but the ring stop
   * - ring_clk
     - 5 ns
     - 10 ns
     - ring stop

The clocks are asynchronous. The only data crossing is the ring stop's four-phase
request and acknowledge handshake. The request register (ring domain) and the
response register (core domain) are held while the handshake is high, so both are
qualified crossings behind two-flop synchronizers.

Each reset is synchronized on both edges by a plain two-flop synchronizer, so a
reset never reaches running logic in mid-cycle. Every flop but the synchronizers has
a synchronous reset, because the kit's scan flops have no reset pin. The second
stage resets the port ready and valid registers, and a third stage resets the
logic one cycle later, so no port takes a transfer while its logic is in reset. In
test mode the raw reset is selected, for control from the tester.

The core side of the ring handshake (acknowledge and response) is reset by the ring
reset through its own core-domain synchronizer, not by the core reset, so a core
reset in mid-handshake cannot clear a response that the ring stop is about to
sample. A response given while the core is in reset carries a status bit that the
ring stop turns into RETRY. The core reset also reaches the ring domain through a
synchronizer, where it discards a held result.

Minimum reset length: 20 ns (four ring_clk cycles) for either reset. The ring side
needs two ring_clk edges to see a reset and the handshake needs both synchronizers
to clear, so four cycles leave margin at 200 MHz.

Every register group with an enable is clocked through aq_clock_gate, whose test
enable is scan_enable. The wrapper also enables the clock while its domain's
synchronized reset is asserted, so every gated register sees its synchronous reset.

Scan
----

Full scan with eight chains, stitched by placement and stitched again once the clock
tree is built, leaf by leaf (see Clock trees). Chains 0 to 6 hold the core_clk
flops and chain 7 the ring_clk flops, so no chain changes clock. No chain ends on a
synchronizer's first stage. The scan ports stand in the RTL, outputs tied low.

Floorplan
---------

The die is a 1.6:1 rectangle, wider than tall, so that data flows west to east. Its
area follows from 56% utilization, taken as the placed standard cells (scan flops and
taps included, before the clock tree) plus the macros, over the core. From west to
east:

* pixel input registers at the middle of the west edge;
* LB0, mirrored so that its pins face east, then the edge-lane field with the eight
  ingest slice columns, then LB1 with its pins facing west;
* the block-sum logic east of LB1, with the two bank SRAMs against the north and south
  edges, pins facing the logic;
* activity and log in the middle;
* the two histogram SRAMs and the candidate-lane field with its slice columns, then
  the record FIFO at the east edge.

The ring stop and context table sit under the ring pins in the middle of the north
edge. core_clk enters at the middle of the south edge and ring_clk beside the ring
pins. fakeram pins are on the left edge (M4) in orientation N and on the right in FN.
Macros keep halos and channels wide enough for about five hold buffers per pin.

Signals route on M1 to M7. The power grid uses the M1 and M2 rails and straps on M8
and M9 only, with via stacks to the rails and to the SRAMs' M4 supply pins. Static IR
drop is at most 3% per rail with 2.0 mW per 256x128, 0.9 mW per 128x64 and 0.7 mW per
256x32. SLVT is allowed on at most 35% of cells.

The grid is drawn as follows (flow/pdn.tcl):

* M9 straps 1.6 um wide, VDD and VSS 3.24 um apart on a 6.48 um pitch, across the
  whole die. They are the block's supply pins.
* One-cut via stacks from every M2 rail to every M9 strap of its net.
* M8 straps 0.36 um wide on a 6.48 um pitch, each centred on a rail of its own
  net, because M8 runs parallel to the rails: a wider strap would cover rails of
  the other net and cut their stacks off. The stacks under a strap join it to
  M9 through their own V8 cut.
* Via stacks of four columns from each SRAM's M4 supply bars to the M9 straps
  above, so that the M7 landings stay within the deck's 0.64 um.

Spare cells
-----------

A later functional change is to be made as a metal-only ECO, so the base
layout carries spare cells. We size a set for a change of about 20 gates and 2
registers, taking the kinds that synthesis uses most in this design:

.. list-table::
   :header-rows: 1

   * - cells of one set
     - count
     - use
   * - INVx1, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, XNOR2x2
     - 2 each
     - gates
   * - AO21x1, OA21x2, MAJx2, AOI22x1
     - 1 each
     - gates
   * - BUFx4f
     - 1
     - a driver across a unit
   * - SDFHx1
     - 2
     - registers, with scan
   * - TIELOx1
     - 1
     - ties every input of the set

That is 24 cells and 2.93 um2 a set (10.85 um of row). A set is placed for
every unit region so that every register of the unit has a set of its own
clock domain within 30 um, in Manhattan distance. A unit region is where the
unit's registers and clock gates lie, found by the names that synthesis keeps
on them (flow/config.tcl). flow/spares.tcl finds the sites after global
placement: it merges the registers into 4 um bins, gives each region the free
site that reaches most of its registers, and then adds the site that reaches
most of the registers still uncovered until none is left. A site is free
3 um outside an SRAM, 6 um on its pin side, and off the slice and port
registers, which are FIRM by then. The pin channel holds the SRAM's capture
and drive flops and the hold buffers of its inputs: with sets in front of
LB1's pins, the band west of it took some 60 more hold buffers (run R24).
The legalizer puts the set's cells in the gaps around its site,
between the slice columns where it lies in a lane field, and they are FIRM
from then on.

On the placement of run R24 this gave 23 sets:

.. list-table::
   :header-rows: 1

   * - unit region
     - sets
   * - ingest (with the pixel port registers west of LB0)
     - 4
   * - edge lanes
     - 3
   * - block sums
     - 3
   * - activity and log
     - 1
   * - histogram
     - 2
   * - offset search and candidate lanes
     - 6
   * - records
     - 1
   * - context
     - 2
   * - ring stop (ring_clk)
     - 1

552 cells and 67.4 um2, 0.88% of the placed cell area, which puts the
utilization at 56.39% against 56.08% without them. The outline is unchanged.

A cell is named spare_<unit><set>_<master>_<n>, for example
spare_search3_NAND2x1_2, and a set's tie net spare_<unit><set>_tie. Inputs
are tied low and outputs left open. The gates, the buffer, the tie cell and
the tie net are dont_touch, so no repair resizes, buffers or removes them.
The flops are not: a dont_touch flop is left out by the tree builder, and a
dont_touch SI takes no hold buffer ahead of it (RSZ-3006). They are held with
the slice registers during setup repair and compared after every stage
instead.

The spare flops are clocked from their domain's pin before the tree is built,
so each gets a leaf near its set and a later ECO changes no clock net. They
are also on the scan chains. A spare flop that an ECO takes into the function
is then already stitched, so the change touches only its D and its QN loads,
and an unused one is tested by the shift like any other flop. The chains and
their balance are kept by the stitch after the tree. The 44 core_clk spare
flops add about six flops to each core chain, and chain 7 gets two.

ECO stage
---------

The last stage of the flow repairs what still fails on the extracted parasitics
of the routed database, so that a later change to this database is judged and
repaired on the same figures as sign-off. flow/eco.tcl reads the SPEF into both
corners and takes each endpoint under 5 ps of setup at SS, worst first. On its
worst path it tries an SLVT master, the next wider master of the same function,
or both, on each cell, and keeps the one change that gains most, with only the
changed nets estimated and every other net on its extracted values. A change is
refused if it lowers the worst setup slack, takes hold at FF under 2 ps (or
under its start, if lower), adds a slew or capacitance miss or brings SLVT to
35%. An endpoint under 2 ps of hold at FF gets an HB4xp67. Registers, clock
cells, slice registers and spare cells are never edited.

Only the changed nets are routed again. The tree's non-default rule comes off
the other clock nets for the detailed route, since the router applies it to
their read-back pin shapes (run R19), and is given back afterwards, so every
clock net keeps it. A database that passes goes through unchanged.

Metal-only ECO
--------------

Revision 2 (STATUS bit 2 and the new ID, see the interface note) is made on
release 1.2's final database as a metal-only change. Cells, places, fill,
pins and the clock tree stay exactly as they are, and only metal and via masks
change. The RTL change lives as a patch in eco/, which make applies to a copy of
the sources and synthesizes with the release's synthesis script. The copy's
netlist is what equivalence compares the changed layout with.

eco/map_spares.tcl works on the release database. It lists the registers that
the resynthesized netlist adds (u_front.u_ingest.drop_q and
u_context.status_q[2]) and stops unless they are the ones that it maps. The
nets that the change needs are found from named registers and checked against
the cells that drive them, so a database of a different structure stops the
script instead of taking a wrong net. Each new function goes onto the free
spare of its kind nearest to the registers that it serves, in a set of the
right clock domain:

.. list-table::
   :header-rows: 1

   * - logic
     - cells
     - form
   * - drop_beat
     - AND2x2, NAND2x1, AOI21x1 of an ingest set
     - AOI21(AND2(count0_n, count1_n), count2_n, NAND2(first_n, open_n)), from the
       flops' inverted outputs
   * - drop_q
     - SDFHx1 of the same set, and its BUFx4f
     - the buffer drives the inverted drop flag across to the context
   * - status_q[2]
     - SDFHx1, INVx1, AO21x1, AOI21x1 of the set nearest status_q[0]
     - the form that synthesis gave bit 0: AOI21(drop_n, AO21(wdata2, write_hit,
       status2_n), reset), with write_hit and reset taken from bit 0's cells
   * - STATUS read of bit 2
     - NOR2x1, OR2x2 of the set nearest resp_data_q[2]
     - the table's read mux gives 0 on bit 2 for STATUS, so NOR2(status_hit_n,
       status2_n) is ORed in ahead of the response register
   * - ID bits 8 and 9
     - none
     - bit 8's gate was ~rst & (resp8 | id_hit) and bit 9's ~rst & ~id_hit & resp9.
       The two gates swap their response inputs and their flops, which swaps the
       constants.

The two new registers are spare flops that already sit on core_clk leaves and
on the scan chains, so no clock net and no chain order changes. Inputs come off
their tie net and outputs go to their loads. No cell is added, removed, moved or
resized, and no threshold is swapped.

Route
~~~~~

The detailed router rips up and reroutes neighbouring nets, clock trunks
included, whatever their wire type: on R27 it rewired 2,332 nets beyond the 283
that were freed. eco/route_changed.py therefore routes in a scratch copy, made as
DEF text, in which every net that the change leaves alone keeps its connections
but loses its wires, which become routing blockages of the same outline, vias
included. The router can only route the changed nets around them. Their new
wires are then copied into the connected database, whose other wires were never
touched. Special wiring was tried first for the held wires, but the router
checks no corner spacing against it, and the trial left 8 corner-spacing markers
(M2 and M3, 20 nm) that only the sign-off check found. Against blockages the
rule holds. eco/finish.tcl checks the changed nets against every other wire
again before the views are written.

The changed nets are routed on M2 to M4, the layers that their old wires use, so
V4 and everything above keep their masks. The nets that the mapping changes are
the old and new nets of every pin that it moves, the used sets' tie nets
included, and the sign-off frozen check holds the count of rerouted nets to that
number.

Budgets
~~~~~~~

No hold buffer can be added in a metal-only change, and the spare sets hold no
delay cell, so every new path must carry its own hold margin. At FF a path
needs the 8 ps hold uncertainty, the capture flop's hold time (3 to 8 ps) and the
skew between its launch and capture leaves. Where one end sits behind a clock
gate and the other on the free tree, the two branches part at the clock pin, so
the 5% OCV acts on the whole insertion delay of both: about 25 ps of skew and
pessimism together. A flop's clock-to-output at FF is about 25 ps and a spare
gate 8 to 12 ps, so a path needs at least two gates after its flop. Every
new path has two or three. A path that still missed would take a set's BUFx4f
and a detour in metal.

Setup is loose. The longest new path, drop_q through its buffer and some 50 um
of M2 to M4 into status_q[2]'s gates, has the whole core period less the 27 ps
setup uncertainty, and the result flops of the ring stop take the response
through the ring handshake, whose data is held.

The new paths' slacks on the release run (R29, extracted, func mode) were:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS
     - hold at SS
     - hold at FF
   * - drop_q (spare_ingest1_SDFHx1_1/D)
     - 641.7 ps
     - 73.0 ps
     - 31.0 ps
   * - status_q[2] (spare_block_sums3_SDFHx1_2/D)
     - 332.6 ps
     - 106.5 ps
     - 48.1 ps
   * - resp_data_q[2]
     - 318.8 ps
     - 43.0 ps
     - 13.9 ps
   * - result_data_q[8], [9]
     - 738.9, 738.5 ps
     - 196.2, 130.3 ps
     - 104.5, 64.2 ps

The thinnest, status_q[2] into the response register behind its clock gate,
keeps 13.9 ps at FF. In shift mode the new flops keep 40.4 ps of hold at FF.

Clock trees
-----------

Both trees are built of BUFx12 from their own pins: core_clk from the middle
of the south edge and ring_clk from the north. The tree builder places the
root buffer at the centre of its sinks, so flow/cts.tcl moves it to the pin,
where the port's BUFx2 driver sees a short wire, and buffers every clock wire
longer than 60 um. Registers are clustered eight at a time within 20 um. A
clock gate whose registers arrive more than about 20 ps ahead of the mean gets
a BUFx12 ahead of its clock pin for every 20 ps. A tree BUFx12 whose loads see
more than 50 ps of slew on the placement estimate becomes a BUFx16f, since the
extraction reads up to 10 ps more on long leaf wires. Where a BUFx16f still
leaves a load over 50 ps, the net is long rather than the driver weak (109 um
to 13 loads behind one candidate lane's gate read 59.2 ps at a leaf buffer in
run R22, with 36 ps at the driver). Its loads are then cut in two at the
median of their longer spread, and the far half gets a copy of the buffer,
driven from the same net, so the depth of the tree is unchanged. A clock gate
whose loads see more than 50 ps becomes an ICGx2. Each SRAM clock pin is taken
off before the tree is built. Afterwards it gets a BUFx12 of its own, driven
from the net that feeds the nearest leaf buffer of the free core_clk tree, so
the SRAMs are clocked with their registers and no leaf wire carries an SRAM
pin.

Once the trees are built, the scan chains are stitched again in a depth-first
walk of each tree, flops on one leaf net nearest first, and the seven core
chains are cut from that walk at equal counts. A scan link is a bare QN to SI
wire, about 29 ps at FF, and between two leaves the derate on their separate
branches alone takes about 15 ps of it, so links stitched by location needed
4,808 hold buffers in run R18 (run R20). Within one leaf the link meets hold with
about 17 ps to spare.

Hold is repaired at the tree stage and again at global route, each with a
10 ps margin over the estimate, which covers the 99th percentile of the gap
between that stage's estimate and the extracted slack on R18 (9.2 and 9.7 ps).
The repair may use HB4xp67, which gives about 34 ps at FF where a BUFx2 gives
13 ps, so a path short by 25 ps takes one cell instead of two or three.

The trees are built to two targets, which scripts/clock_report.tcl measures on
the final database at SS and FF, one mode a session:

* every pin of the trees (tree buffers, clock gates, SRAM clock pins, register
  clock pins and the spare flops among them) sees at most 60 ps of slew at SS
  and FF in both modes. That is the limit that the clocks check applies to
  register pins at TT, so TT keeps the difference between the corners as
  margin;
* the port registers arrive within 30 ps of the mean register arrival, since
  the port budgets count from that mean.

Sizing
------

CANDIDATE_LANES (6 to 16, planned at 8) is set to bring the placed cell count
nearest 48,000. A lane is about 1,980 cells. Eight lanes placed 41,417 cells (run
R02), so the RTL defaults to twelve, which placed 48,172 (run R04). With twelve
lanes S1 = 10 and S2 = 1, so two sweeps decide and the third is skipped.

The die follows from 56% utilization of the placed cells. At twelve lanes the core
is 186.138 x 114.75 um (3,447 sites by 425 rows) inside a 2.16 um margin, and the
die 190.458 x 119.07 um, 1.5996:1. Run R04 measured 55.80% on it.

RTL freeze
----------

The RTL is frozen with the outline above, which flow/floorplan.tcl now fixes
instead of sizing it from the netlist. A later RTL change needs a reason from a
report, a review or a failing test, and goes through the same review as the plan.

One change was made after the freeze, with these reasons:

* Every setup miss of the first full pass (run R08, 6_final extracted: -29.9 ps
  on 88 endpoints) starts at ``u_front.u_ingest.stage_q[3]``, the register that
  selects the high column of every edge lane. It steered about 730 pins across
  the eight lanes, and placement buffered it into one net of 137 pins over
  28 x 32 um with 400 ps of slew at its far pins. No other start point came
  within 16 ps of zero. Each lane now keeps its own copies of ``slot_stage[3]``
  (one for the sample selects, one for the term selects) and of
  ``slot_stage[4]``, and its own copies of the row flags ``odd_row``, ``top``
  and ``bottom`` (about 130 pins each, the next start points at +23.9 ps).
  The copies carry the same reset as the register that they copy, so every
  cycle's values are unchanged. Synthesis keeps them apart (``*_copy_q``).
* The offset search had a one-entry queue for a frame end that arrives while
  it is busy. Coverage showed that it never loads, because the ingest ends a
  frame only while search_ready is high, and search_ready rises only once the
  search is back in IDLE. The queue, its clock gate and its muxes are removed,
  and an assertion in the search (``frame_end_when_idle``) fails every bench
  run in which a frame end finds the search busy.

Nets of more than 32 loads that remained after synthesis, and their worst slack
in run R08, are listed in the record of the run that followed the change. The
others (the record FIFO's read pointer, the bank selects and the search's shared
QP terms) had at least +30 ps extracted and were left as they are.
