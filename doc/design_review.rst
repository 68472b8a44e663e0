Inquiline-AQ design review
==========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second review of the plan followed and added DR-13 to
DR-17. Each fault below was shown by a failing case, and the plan was changed where
the table says so. The last column names the bench run (``+test=NAME``) or flow
check that covers the fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Synchronous resets behind clock gates never act. The record FIFO's read
       pointer is enabled by tvalid and tready, and with tvalid forced low in reset its
       clock stops, so stale records leave after a short core reset. At power-up the
       gate enables are unknown.
     - serious
     - The clock-gate wrapper opens the clock while its domain's synchronized reset is
       asserted.
     - core_reset (full FIFO, rec_tready low, no stale record); four-state Icarus run
   * - DR-2
     - A 512x256 frame, then 256x16 and 64x16 frames, then idle: the short frame's search
       waits for the long frame's, and its decision leaves 1,034 to 1,425 cycles after
       its last block record.
     - serious
     - The seam or drain that finishes a frame's last block row starts only when the
       search holds no frame. The next frame's first beat waits with it.
     - geometry (decision_cycles per frame)
   * - DR-3
     - Context read live from the table: dmax written between sweeps gives an offset
       that neither context gives, and a new R or w applies to the old frame's seam.
     - serious
     - Each frame copies its stream's context at its first beat. A write applies from
       the stream's next accepted first beat.
     - context
   * - DR-4
     - A core reset clears the response of the ring handshake just before the ring stop
       samples it, which returns identity 0 with OK.
     - serious
     - The core side of the handshake is reset by the ring reset through its own
       synchronizer. A response given in core reset carries a status that becomes
       RETRY.
     - core_reset (reset swept across a ring read and write)
   * - DR-5
     - The histogram SRAMs keep counts across a core reset, so the next frame's decision
       is wrong, and the first decision after power-up is unknown.
     - serious
     - Both banks are cleared after every core reset with pix_tready low for 256 cycles.
     - core_reset (first beat after the clear, first decision after a mid-frame reset)
   * - DR-6
     - With rec_tready low across the end of a 4096-wide frame, the drain makes 256 block
       records without taking a beat and overflows any FIFO sized for the pipeline.
     - serious
     - The seam and drain advance one block column only when the FIFO has room for every
       record in flight.
     - backpressure
   * - DR-7
     - Forwarding that compares bins: blocks with L = 288 and 289 share one word, the
       second reads the stale word, and its write drops the first count.
     - serious
     - Compare word addresses (L bits 8:1) and forward the whole word.
     - saturation (consecutive blocks in one bin and in bins 2j and 2j+1)
   * - DR-8
     - At width 720 (45 block columns) column 44 and the next row's column 0 fall on one
       bank in consecutive slots, and a read meets a write.
     - serious
     - Odd read-to-write distance, reads on phase 0 and writes on phase 1.
     - geometry and gaps (widths 80 and 720)
   * - DR-9
     - The kit's SRAM models OR write data into the word, and fakeram7_128x64 has none.
     - serious
     - The project's own behavioural models under the kit's names, used in every
       simulation.
     - every bench run
   * - DR-10
     - Clock insertion delay would leave no room on the record outputs.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so insertion
       cancels. The port registers' skew from the mean is bounded instead.
     - signoff timing: sdc and clocks in func at SS and FF
   * - DR-11
     - Utilization and cell count sized on the synthesized netlist, checked on the
       placed one.
     - minor
     - Both are measured on the placed database before the clock tree.
     - utilization and cell-count scripts
   * - DR-12
     - Samples 1022 and 1023 round half up to 256.
     - minor
     - Clamp at 255.
     - saturation (samples 1020 to 1023)
   * - DR-13
     - A one-cycle gap in pix_tvalid moves a block's histogram read onto the cycle of the
       previous block's write, and at width 720 a bank read onto a bank write.
     - serious
     - A free-running two-cycle phase: words launch on phase 0 only, SRAMs are read on
       phase 0 and written on phase 1, seam and drain included.
     - gaps
   * - DR-14
     - Resets that assert at once reach running logic and the neighbours' flops in
       mid-cycle, so a context entry can take mixed bits and the DMA and rate control
       can disagree about a transfer.
     - serious
     - Both edges of each reset pass a plain two-flop synchronizer. The port ready and
       valid registers are reset one cycle before the logic.
     - core_reset, ring_reset and both_resets
   * - DR-15
     - The next frame's first row stalls during a seam, and the old frame's last blocks
       and decision wait for more pixels.
     - serious
     - After 64 stalled cycles the old frame's remaining columns are finished alone.
     - gaps (seam stalls)
   * - DR-16
     - A context write during a core reset is answered OK as a posted write and then
       dropped.
     - serious
     - Writes take two requests like reads. The repeat is answered OK only after the
       core has performed the write, and RETRY if the core was in reset.
     - ring and core_reset
   * - DR-17
     - A repeated read returns data fetched before a write to the same word was answered
       OK.
     - serious
     - Any other request discards a finished result, and so does a core reset.
     - ring (write between a read and its repeat)

Revision 2
----------

Revision 2 (STATUS bit 2 for dropped beats, ID revision 2) was reviewed in the same
way before its RTL was written, against its specification text and the planned
change: a registered drop flag in the ingest, a third STATUS bit with the set-wins
form of bits 0 and 1, and the new identity word. The review worked each case
through the released RTL with the planned change, in simulation where a latency was
in question. The function was found correct. The faults were in the latencies that
the specification first stated and in the bench and model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RV2-1
     - A first beat with pix_tlast waits for its bank while stray beats fill the
       queue behind it. Once it leaves, every later beat is dropped, but each sets bit
       2 four edges after its transfer, not three, because a queue that has formed
       does not drain while beats arrive every cycle.
     - serious
     - The specification gives the latency as 3 + p edges, p being the edges for which
       the beat waits in the input queue behind other beats. No RTL change.
     - dropped case of the ring run (bit values after such drops); the sweeps time
       drops from an empty queue only, so the queued latency is not timed
   * - RV2-2
     - A write flit taken at the edge where the node's previous access finishes: the
       acknowledge is still high, so the request rises one ring_clk edge later than
       the text said.
     - minor
     - The exception is stated in the specification.
     - not timed by the bench: its sweeps start each write from an idle node
   * - RV2-3
     - Latencies counted from a ring_clk edge: through the two-flop synchronizer the
       first core_clk edge to see the request depends on the clocks' phase and
       insertion delays, so the write can land one core edge either way.
     - minor
     - Latencies count from the first core_clk edge that samples the request. A write
       and a dropped beat less than one core cycle apart may come in either order.
     - sweeps of the dropped case (offsets -2 to +2 around a write of 0x4 and a read,
       at the ring run's clock phase, ring edges within 20 ps of a core edge skipped)
   * - RV2-4
     - The bench expects ID 0x41510100 and a model status of two bits, so every ID
       read and every STATUS read after a dropped beat fails on the revision 2 netlist.
     - serious
     - The model, the case files and the bench move to revision 2 in the same patch as
       the RTL, and the patched bench is run on release 1.2's netlist, where it must
       fail.
     - the revision's bench runs; its fault case on release 1.2's netlist
