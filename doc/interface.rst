Inquiline-AQ interface
======================

Inquiline-AQ takes luma frames on a pixel stream, measures the activity of every
16x16 block, and returns one block record per block and one decision record per
frame on a record stream. A register ring programs a context for each of sixteen
streams. This note gives everything that is visible at the ports and registers.
The internal design is in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.125 GHz (888.89 ps)
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - pix_tvalid
     - in
     - 1
     - core_clk
     - pixel beat valid
   * - pix_tready
     - out
     - 1
     - core_clk
     - pixel beat accepted when high with pix_tvalid
   * - pix_tdata
     - in
     - 80
     - core_clk
     - eight 10-bit samples; sample i (left to right) in bits 10i+9 to 10i
   * - pix_tlast
     - in
     - 1
     - core_clk
     - last beat of a row
   * - pix_tuser
     - in
     - 2
     - core_clk
     - bit 0: first beat of a frame; bit 1: last beat of a frame
   * - pix_tid
     - in
     - 4
     - core_clk
     - stream of the frame, read on the first beat only
   * - rec_tvalid
     - out
     - 1
     - core_clk
     - record valid
   * - rec_tready
     - in
     - 1
     - core_clk
     - record accepted when high with rec_tvalid
   * - rec_tdata
     - out
     - 32
     - core_clk
     - block or decision record
   * - rec_tlast
     - out
     - 1
     - core_clk
     - high on decision records
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - flit valid from the previous node
   * - ring_in_data
     - in
     - 48
     - ring_clk
     - flit from the previous node
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - flit valid to the next node
   * - ring_out_data
     - out
     - 48
     - ring_clk
     - flit to the next node
   * - scan_enable
     - in
     - 1
     - core_clk
     - scan shift enable, also the clock gates' test enable; low in functional mode
   * - test_mode
     - in
     - 1
     -
     - test mode, low in functional mode; selects the raw resets in test
   * - scan_in
     - in
     - 8
     -
     - scan chain inputs (chains 0 to 6 on core_clk, chain 7 on ring_clk)
   * - scan_out
     - out
     - 8
     -
     - scan chain outputs; tied low in the RTL, connected by scan insertion

The top parameter ``NODE_ID`` (4 bits, default 0) is the ring node number.
``CANDIDATE_LANES`` sets the number of candidate lanes of the offset search and
changes no visible behaviour.

Every output is driven from a register, and every input but rec_tready is registered
at the port, with no logic between the pin and the flop beyond a buffer. rec_tready
also selects the next value of the record output registers through one mux level,
because a master must change its output in the cycle after a transfer.

Pixel stream
------------

The pixel port is an AXI4-Stream slave. A beat is taken on a rising edge of
core_clk with pix_tvalid and pix_tready high. Samples are 10-bit luma in raster
order, eight per beat, sample 0 of a beat leftmost.

A frame is the sequence of beats from a beat with ``pix_tuser[0]`` (first beat) up
to the beat with ``pix_tuser[1]`` (last beat). Its width is set by the first row:
the beat with pix_tlast ends each row. A frame is well formed when:

* the first row has an even number n of beats, with 8 <= n <= 512 (width 8n
  samples, 64 to 4096);
* every row has exactly n beats, with pix_tlast on its last beat only;
* pix_tuser[1] comes with the pix_tlast of a row y, the frame's height h = y + 1 is
  a multiple of 16, and 16 <= h <= 2176;
* pix_tuser[0] is on the first beat only.

Beats that arrive while no frame is open (after a reset, after a frame's last beat,
or after an error beat) are dropped until the next first beat. They are still
accepted. In revision 2 each dropped beat sets STATUS bit 2 (see Dropped beats).
The error beat itself is not a dropped beat, and a first beat is never dropped.

Frame errors
~~~~~~~~~~~~

A beat that breaks a rule is the frame's error beat. It is one of:

* a first beat inside an open frame (the open frame ends in error at that beat, and
  the beat starts a new frame);
* pix_tlast on the first row at beat n with n odd, n < 8, or no pix_tlast by beat 512
  (error at beat index 512 of the row);
* on a later row, pix_tlast before beat n-1, or no pix_tlast on beat n-1;
* pix_tuser[1] without pix_tlast, or with a height that is not a multiple of 16;
* the first beat of row 2176.

Beats are paired into words (beats 2j and 2j+1 of a row form word j, one 16-sample
block column). Words of the frame that end before the error beat are processed.
The word that holds the error beat, and everything after it until the next first
beat, is not. Block (r, c) of an error frame is reported exactly when the word that
follows word c of row 16r+16 in raster order was processed. The error frame then
gets a decision record with the frame error flag set, offset 0, mean 0 and the
over-budget flag clear. Status bit 0 is set.

Records
-------

The record port is an AXI4-Stream master with 32-bit records. Once rec_tvalid is
high it stays high with the same data until the record is taken, except through a
core reset.

Block record (rec_tlast low):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:30
     - kind
     - 2'b01
   * - 29:26
     - stream
     - pix_tid of the frame's first beat
   * - 25
     - parity
     - the frame's parity
   * - 24:17
     - column
     - block column, 0 to 255
   * - 16:9
     - row
     - block row, 0 to 135
   * - 8:0
     - L
     - log activity of the block

Decision record (rec_tlast high):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:30
     - kind
     - 2'b10
   * - 29:26
     - stream
     - pix_tid of the frame's first beat
   * - 25
     - parity
     - the frame's parity
   * - 24:17
     - offset
     - k, two's complement, -64 to 64; the QP offset is k/4
   * - 16:8
     - mean
     - M
   * - 7:2
     - reserved
     - 0
   * - 1
     - over
     - no offset stayed within the budget; k is -64
   * - 0
     - error
     - the frame broke a rule of the pixel stream

The parity is bit 0 of a count of accepted first beats since the last core reset,
taken after the count is incremented; the first frame after a reset has parity 1.

Order. Block records of a frame leave in raster order, block row by block row, and
block records leave in frame order. A frame's decision leaves after all its block
records and before any block record of the frame after next; the next frame's block
records may leave before or after it. Decisions leave in frame order.

Block measures
--------------

All arithmetic is on unsigned integers unless stated, and rounding is half up (a
fraction of one half rounds towards plus infinity) except where stated.

For a frame of width W and height H with samples x(i, j) (row i, column j):

1. Edge samples. p(i, j) = min(255, (x(i, j) + 2) >> 2). Outside the frame, rows and
   columns are replicated: p(-1, j) = p(0, j), p(H, j) = p(H-1, j), p(i, -1) = p(i, 0),
   p(i, W) = p(i, W-1).
2. Edge energy. With a(di, dj) = p(i+di, j+dj),
   gx = a(-1,1) + 2a(0,1) + a(1,1) - a(-1,-1) - 2a(0,-1) - a(1,-1) and
   gy = a(1,-1) + 2a(1,0) + a(1,1) - a(-1,-1) - 2a(-1,0) - a(-1,1),
   E(i, j) = (|gx| + |gy| + 1) >> 1, 0 to 1020.
3. Block sums over the 256 samples of block (r, c) (rows 16r to 16r+15, columns
   16c to 16c+15): Sx = sum of x (18 bits), Sxx = sum of x squared (28 bits),
   SE = sum of E (18 bits).
4. Activity. A = ((256 Sxx - Sx^2 + 128) >> 8) + w SE, with w from the frame's
   context. 256 Sxx - Sx^2 is at most 256 x 256 x 1023^2 / 4, so A < 2^27.
5. Log. v = A + 1, m = the position of the leading one of v (0 for v = 1),
   f = ((v << 4) >> m) & 15, L = 16m + T(f), with

   ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
   f    0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
   T    0   1   3   4   5   6   7   8   9   10  11  12  13  14  15  15
   ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

   T(f) is 16 log2(1 + f/16) rounded to the nearest integer. L is 0 to 431.

Frame decision
--------------

Over a well-formed frame with N blocks, h(b) is the number of blocks with L = b and
SL the sum of L over all blocks.

1. Mean. M = min(511, (SL R) >> 32), rounded down, with the frame's reciprocal R.
   Software sets R = floor(2^32 / N) for a frame of N blocks.
2. Block QP for offset k (k = -64 to 64, offset k/4 QP):
   u(b) = s (b - M) + 128 (signed),
   q = floor((u(b) + 64k) / 256),
   c = min(max(q, -dmax), dmax),
   QP(b, k) = min(max(base + c, 0), 51).
   That is QP = clamp(base + clamp(round(s (b - M)/256 + k/4), dmax), 0, 51).
3. Budget. S(k) = sum over b of h(b) QP(b, k). Offset k passes when
   S(k) <= base N.
4. Decision. S(k) never decreases as k grows, so the passing offsets form a range
   from -64. The decision is the largest passing k. If k = -64 fails, the decision is
   k = -64 with the over-budget flag set, and status bit 1 is set.

The decision does not depend on the number of candidate lanes.

Stream context
--------------

Sixteen contexts, one per stream, hold w, s, base, dmax and R. A frame takes a copy
of its stream's context when its first beat is accepted and uses that copy for its
activity, mean and decision. A context write takes effect at the core_clk edge at
which the core performs it (see Dropped beats). A frame whose first beat is accepted
more than four core cycles after that uses the new value, one accepted more than four
cycles before it keeps the old value, and in between the order is free. Frames
already open keep their copy.

Register ring
-------------

The ring is a chain of nodes on ring_clk. Each cycle a node takes one flit, and it
puts each flit out two cycles later, because the flit is registered at both ports. A
flit is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:44
     - node
     - destination node
   * - 43
     - response
     - 0 request, 1 response
   * - 42
     - write
     - 1 write, 0 read
   * - 41:40
     - status
     - in a response: 01 OK, 10 RETRY, 11 ERROR; 00 in requests
   * - 39:32
     - address
     - word address
   * - 31:0
     - data
     - write data; in a response, the read data (0 on RETRY and ERROR)

A valid flit that is not a request to this node is forwarded unchanged. A request
to this node (node = NODE_ID, response = 0) is answered in place: the node puts out
the same flit with response 1, its status, and the data field set as below. An
invalid input cycle gives an invalid output cycle two cycles later, and ring_out_valid
is low while the ring logic is in reset.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - R
     - 0x41510200 + NODE_ID
     - bits 31:16 0x4151, 15:8 revision (2), 7:4 0, 3:0 NODE_ID
   * - 0x01
     - STATUS
     - R, W1C
     - 0
     - bit 0 frame error seen, bit 1 over budget seen, bit 2 beat dropped;
       other bits read 0
   * - 0x10 + 2n
     - CTX_PARAM (stream n, 0 to 15)
     - R/W
     - 0x061A1001
     - bits 7:0 w, 15:8 s, 21:16 base, 29:24 dmax; other bits read 0
   * - 0x11 + 2n
     - CTX_RECIP (stream n)
     - R/W
     - 0
     - R, 32 bits

A read of any other address, or a write to ID or to any other address, is answered
ERROR at once, whatever the node holds, and leaves a held access as it is. Writes to
STATUS clear the bits written as 1 and leave the others alone. Each STATUS bit is
set by its event and stays set until a write clears it or a core reset. Bits 0 and 1
are set when the frame's decision enters the record FIFO, no later than the core_clk
edge at which that decision record is first valid on the record port. An event in
the same core cycle as a write that clears its bit wins, so the bit reads 1
afterwards.

Revisions
~~~~~~~~~

The revision field of ID tells the two revisions of the block apart. Revision 2 is
revision 1 with STATUS bit 2 added. Records, decisions, the pixel and record ports
and every other register behave the same in both.

.. list-table::
   :header-rows: 1

   * - register
     - revision 1 reads
     - revision 2 reads
   * - ID
     - 0x41510100 + NODE_ID
     - 0x41510200 + NODE_ID
   * - STATUS bit 2
     - always 0, and a write of 1 to it has no effect
     - beat dropped

Dropped beats
~~~~~~~~~~~~~

STATUS bit 2 is set when the engine drops an accepted pixel beat because no frame
is open. It records the event only. Records, decisions and the other STATUS bits are
the same whether or not beats were dropped.

Software that needs the order of a dropped beat and a STATUS write can work it out
from these latencies, which hold with both clocks running:

* A dropped beat sets bit 2 at the (3 + p)th core_clk rising edge after the edge
  that transfers it, where p is the number of edges for which it waits in the input
  queue behind other beats. With the queue empty p is 0, and while the head of the
  queue moves every cycle p is the number of beats queued ahead of it (0 to 3). A
  beat that waits at the head, such as a first beat waiting for the previous frame's
  seam, a drain or its histogram bank, adds its whole wait to p. A queue forms only
  behind a beat that waits, and while beats keep arriving every cycle it does not
  drain.
* The node raises its request at the second ring_clk rising edge after the edge that
  takes the request flit from ring_in_data. When that flit starts a new access at
  the edge where the previous access finishes, the previous acknowledge is still
  high and the request rises one ring_clk edge later.
* The core takes the request through a two-flop synchronizer. Counting from the
  first core_clk rising edge at which the synchronizer's first stage holds the
  raised request, a write (to STATUS or a context) is performed at the third edge
  after it, and a read returns STATUS as it stands after the second edge after it.
* A write performed at the same core_clk edge as a dropped beat's set leaves bit 2
  set. Which core_clk edge first samples the request depends on the phase of the
  two clocks and on clock insertion delays, so software cannot order a write and a
  dropped beat that are less than one core cycle apart.

A core reset clears bit 2. A beat held on the pixel port by pix_tready low during a
core reset and the following bank clear is not accepted until pix_tready is high.
If it is not a first beat it is then dropped and sets bit 2, because no frame is
open after a reset.

Ring accesses
~~~~~~~~~~~~~

Reads and writes both cross into the core domain, so each takes two requests. The
node holds at most one access, with its result once the core has answered. At the
rated clocks, a repeat taken 5 or more ring_clk cycles after the first request is
answered with the result (6 when the access starts at the edge where the previous
access finishes). A request to this node that is not answered ERROR (see Register
map) is handled as follows:

* A request when the node holds no access starts the access and is answered RETRY.
* A request while the access is in progress is answered RETRY and changes nothing.
* A request equal to the held, finished access (the same write bit and address, and
  for a write the same data) is answered with the result: OK with the read data, or
  OK with the write data echoed. The node then holds nothing, so the next request
  starts a new access.
* A different request when the held access is finished discards the result and
  starts the new access, answered RETRY.
* If the core was in reset when it handled the access, the write was not performed
  and the repeat is answered RETRY. That repeat either leaves the node holding
  nothing or, where the core reset has already discarded the result, starts the
  access again.
* A core reset discards a finished result that the node holds.

The node serves one polling requester at a time. Another access may start while one
is unanswered only if the first is not repeated until the other has been answered
OK, as with a write between a read and its repeat. Two requesters that poll the node
side by side can discard each other's accesses without end.

A read answered OK returns the register's value at some time between the first
request and the answer. A write answered OK has been performed in the core. After a
write answered OK, a read of the same register starts a new access and returns the
new value. An unanswered access that is later discarded may or may not have been
performed: a write is performed as soon as the core handles it outside a core
reset, whatever happens to the answer afterwards.

Resets
------

Each reset input is synchronized to its own clock, so a reset acts from the second
or third rising edge of that clock after it is asserted, and releases the same way.
Each reset must stay low for at least 20 ns (four ring_clk cycles), with both clocks
running.

Core reset alone:

* pix_tready and rec_tvalid go low at one edge, and the core logic is reset at the
  next, so no beat or record is transferred while the logic behind it is in reset.
* Every open frame is dropped, with its pending records. No record of a frame
  accepted before the reset leaves after it.
* The contexts return to their reset values, and STATUS to 0.
* After the release, both histogram banks are cleared with pix_tready low, and
  pix_tready rises at the 261st or 262nd core_clk rising edge after core_rst_n
  rises. A beat offered in the first cycle that pix_tready is high is accepted.
* Ring accesses handled by the core during the reset are answered RETRY, and a
  finished result held by the ring node is discarded.

Ring reset alone:

* ring_out_valid is low while the ring logic is in reset; flits arriving then are
  lost.
* The node's held access and the handshake into the core are cleared. A write that
  the core had already performed stays performed.
* The core, its contexts and the pixel and record streams are not affected.

Both resets together do both of the above.

Flow control
------------

pix_tready may go low for these reasons, and is otherwise high:

* the record FIFO has no room for every block record that the pixel data already
  taken can produce (record back-pressure);
* a frame has ended and the next frame's first beat waits for the previous frame's
  seam to be able to start (the offset search is still busy), for a drain to end, or
  for its histogram bank to be cleared;
* the next frame is narrower, or its row 0 has stalled for 64 cycles during a seam,
  and it waits while the previous frame's remaining columns are finished alone;
* for at most three cycles in all, within the first 12 beats of a frame that
  follows an error frame or dropped beats;
* the 256-cycle clear after a core reset.

With rec_tready high and frames of one width, 512x256 or larger, arriving back to
back, the engine takes one beat every cycle (16,384 cycles a 512x256 frame). With
rec_tready high, every well-formed frame's decision record leaves at most 900 cycles
after the frame's last block record, whatever the frames before it.

With rec_tready high, a beat offered outside a core reset is taken within 1,732
cycles. The bound adds up the longest waits of a first beat: a drain of 256 block
columns at two cycles each (512 cycles), the search of the frame that the drain
finishes (900 cycles), the clear of a histogram bank (256 cycles), and 64 cycles for
the pipeline and handshakes between these steps.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - context write to a stream with a frame open
     - the open frame keeps its copy; frames whose first beat is accepted after the
       write use the new value
   * - context write while the stream's frame is in its seam or its offset search
     - the frame keeps its copy, so the seam blocks and the decision use the old values
   * - context write within four core cycles of the stream's first beat
     - the frame takes either the old or the new value
   * - next frame's first beat during the previous frame's seam
     - the seam runs beside the new frame's first row; both frames' records are
       exact
   * - next frame's first row stalls for 64 cycles during a seam
     - the previous frame's remaining columns are finished alone; its records and
       decision do not wait for more pixels
   * - two consecutive blocks with L in one histogram word (bins 2j and 2j+1) or in one
       bin
     - both are counted
   * - rec_tready low across a frame's end, with or without a next frame
     - pix_tready goes low; no record is lost or repeated
   * - ring access during a core reset
     - repeats are answered RETRY until the core, out of reset, has performed the
       access
   * - write between a read and its repeat
     - the read's result is discarded by the write; the repeated read starts a new
       access and returns the written value
   * - two ring requests to this node on consecutive cycles
     - each is answered by the rules above, in order
