// Testbench for the frame mean with reciprocals that use bit 31.
`timescale 1ns/1ps
module aq_reciprocal_tb;

  // CONSTANTS
  localparam logic [3:0]  NODE = 4'd0;
  localparam logic [31:0] PARAM_MASK = 32'h3F3F_FFFF;
  localparam logic [7:0]  ADDR_CONTEXT = 8'h10;
  localparam logic [1:0]  OK = 2'b01;
  localparam logic [1:0]  RETRY = 2'b10;
  localparam logic [1:0]  ERROR = 2'b11;
  localparam int FRAMES = 12;
  localparam int BLOCKS = 4;
  localparam int BEATS = 8;         // beats per row, 64 samples
  localparam int ROWS = 16;
  localparam int CYCLE_LIMIT = 60000;
  localparam int ATTEMPT_LIMIT = 40;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic [79:0] pix_tdata = '0;
  logic        pix_tlast = 1'b0;
  logic [1:0]  pix_tuser = 2'b00;
  logic [3:0]  pix_tid = 4'd0;
  logic        rec_tvalid;
  logic        rec_tready = 1'b1;
  logic [31:0] rec_tdata;
  logic        rec_tlast;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [7:0]  scan_out;

  inquiline_aq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tdata      (pix_tdata),
    .pix_tlast      (pix_tlast),
    .pix_tuser      (pix_tuser),
    .pix_tid        (pix_tid),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .rec_tdata      (rec_tdata),
    .rec_tlast      (rec_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_enable    (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  real         core_period;
  int          seed;
  int          cycle = 0;
  bit          armed = 1'b0;
  logic [31:0] stream_param [0:15];
  logic [31:0] stream_recip [0:15];
  int          frame_stream [0:FRAMES-1];
  int          frame_level [0:FRAMES-1];
  int          frame_mask [0:FRAMES-1][0:BLOCKS-1];
  logic [31:0] frame_param [0:FRAMES-1];
  logic [31:0] frame_recip [0:FRAMES-1];
  int          block_level [0:FRAMES-1][0:BLOCKS-1];
  int          blocks_seen = 0;
  int          decisions_seen = 0;
  int          bit31_frames = 0;
  bit [1:0]    bit31_parities = 2'b00;

  // CLOCKS
  initial begin
    core_period = 0.88889;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == CYCLE_LIMIT)
      fail($sformatf("watchdog: %0d core cycles, %0d block records and %0d decisions seen",
                     cycle, blocks_seen, decisions_seen));
  end

  task automatic fail(input string why);
    $display("BENCH FAIL %s (core cycle %0d, %0t)", why, cycle, $realtime);
    $fatal(1);
  endtask

  // SAMPLES
  function automatic logic [31:0] mix(input int frame, input int row, input int column);
    logic [31:0] h;
    h = (32'(frame) * 32'h9E37_79B1) ^ (32'(row) * 32'h85EB_CA77) ^ (32'(column) * 32'hC2B2_AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic logic [9:0] sample(input int frame, input int row, input int column);
    int value;
    value = frame_level[frame] + int'(mix(frame, row, column) & 32'(frame_mask[frame][column / 16]));
    return 10'(value);
  endfunction

  // REFERENCE
  function automatic int mean_of(input int level_sum, input logic [31:0] recip);
    logic [63:0] product;
    product = 64'(level_sum) * 64'(recip);
    return (product[63:32] > 32'd511) ? 511 : int'(product[63:32]);
  endfunction

  function automatic void decide(input int frame, input int mean, output int offset, output bit over);
    int s;
    int base;
    int dmax;
    s = int'(frame_param[frame][15:8]);
    base = int'(frame_param[frame][21:16]);
    dmax = int'(frame_param[frame][29:24]);
    offset = -64;
    over = 1'b1;
    for (int k = -64; k <= 64; k++) begin
      int total;
      total = 0;
      for (int b = 0; b < BLOCKS; b++) begin
        int u;
        int q;
        int c;
        int qp;
        u = s * (block_level[frame][b] - mean) + 128;
        q = (u + 64 * k) >>> 8;
        c = (q < -dmax) ? -dmax : (q > dmax) ? dmax : q;
        qp = base + c;
        qp = (qp < 0) ? 0 : (qp > 51) ? 51 : qp;
        total += qp;
      end
      if (total <= base * BLOCKS) begin
        offset = k;
        over = 1'b0;
      end
    end
  endfunction

  // RECORD MONITOR
  // Outputs are sampled on the falling edge, where they hold the value that the next rising edge transfers.
  always @(negedge core_clk) begin
    rec_tready = (mix(7, cycle, 3) & 32'h7) != 0;
    if (armed && rec_tvalid && rec_tready)
      take_record(rec_tdata, rec_tlast);
  end

  task automatic take_record(input logic [31:0] record, input logic last);
    int frame;
    int column;
    if (!last) begin
      frame = blocks_seen / BLOCKS;
      column = blocks_seen % BLOCKS;
      if (frame >= FRAMES)
        fail($sformatf("extra block record %08h", record));
      if (decisions_seen < frame - 1)
        fail($sformatf("block record of frame %0d before the decision of frame %0d", frame, frame - 2));
      if (record[31:30] != 2'b01 || record[29:26] != 4'(frame_stream[frame])
          || record[25] != 1'((frame + 1) & 1) || record[24:17] != 8'(column) || record[16:9] != 8'd0)
        fail($sformatf("frame %0d block %0d record %08h, expected stream %0d parity %0d column %0d row 0",
                       frame, column, record, frame_stream[frame], (frame + 1) & 1, column));
      block_level[frame][column] = int'(record[8:0]);
      blocks_seen++;
    end
    else begin
      int level_sum;
      int mean;
      int mean_low;
      int offset;
      bit over;
      frame = decisions_seen;
      if (frame >= FRAMES)
        fail($sformatf("extra decision record %08h", record));
      if (blocks_seen < BLOCKS * (frame + 1))
        fail($sformatf("decision of frame %0d after only %0d block records", frame, blocks_seen));
      level_sum = 0;
      for (int b = 0; b < BLOCKS; b++)
        level_sum += block_level[frame][b];
      mean = mean_of(level_sum, frame_recip[frame]);
      mean_low = mean_of(level_sum, frame_recip[frame] & 32'h7FFF_FFFF);
      decide(frame, mean, offset, over);
      $display("frame %2d stream %2d parity %0d R %08h L %3d %3d %3d %3d SL %4d mean %3d (bit 31 clear %3d) offset %3d over %0d",
               frame, frame_stream[frame], (frame + 1) & 1, frame_recip[frame], block_level[frame][0],
               block_level[frame][1], block_level[frame][2], block_level[frame][3], level_sum, mean, mean_low,
               offset, over);

      if (frame_recip[frame][31]) begin
        if (mean == mean_low)
          fail($sformatf("frame %0d stimulus does not reach R bit 31: SL %0d R %08h gives mean %0d either way",
                         frame, level_sum, frame_recip[frame], mean));
        bit31_frames++;
        if (mean < 511)
          bit31_parities[(frame + 1) & 1] = 1'b1;
      end

      if (record[31:30] != 2'b10 || record[29:26] != 4'(frame_stream[frame]) || record[25] != 1'((frame + 1) & 1))
        fail($sformatf("frame %0d decision %08h, expected kind 2 stream %0d parity %0d",
                       frame, record, frame_stream[frame], (frame + 1) & 1));
      if (record[0] != 1'b0 || record[7:2] != 6'd0)
        fail($sformatf("frame %0d decision %08h has the error flag or reserved bits set", frame, record));
      if (int'(record[16:8]) != mean)
        fail($sformatf("frame %0d mean %0d, expected min(511, (%0d * %08h) >> 32) = %0d (with R bit 31 clear %0d)",
                       frame, record[16:8], level_sum, frame_recip[frame], mean, mean_low));
      if (int'($signed(record[24:17])) != offset || record[1] != over)
        fail($sformatf("frame %0d offset %0d over %0d, expected offset %0d over %0d (mean %0d, context %08h)",
                       frame, $signed(record[24:17]), record[1], offset, over, mean, frame_param[frame]));
      decisions_seen++;
    end
  endtask

  // RING
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] answer);
    logic [47:0] request;
    logic [47:0] response;
    bit          seen;
    request = {NODE, 1'b0, write, 2'b00, address, data};
    for (int attempt = 0; attempt < ATTEMPT_LIMIT; attempt++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = request;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;

      seen = 1'b0;
      for (int wait_cycle = 0; wait_cycle < 6 && !seen; wait_cycle++) begin
        if (ring_out_valid) begin
          response = ring_out_data;
          seen = 1'b1;
        end
        else
          @(negedge ring_clk);
      end
      if (!seen)
        fail($sformatf("no ring answer to %s of address %02h", write ? "write" : "read", address));
      if (response[47:44] != NODE || response[43] != 1'b1 || response[42] != write || response[39:32] != address)
        fail($sformatf("ring answer %012h to request %012h", response, request));

      case (response[41:40])
        OK: begin
          if (write && response[31:0] != data)
            fail($sformatf("write of %08h to %02h echoed %08h", data, address, response[31:0]));
          answer = response[31:0];
          return;
        end
        RETRY: begin
          if (response[31:0] != 32'd0)
            fail($sformatf("RETRY answer %012h carries data", response));
          repeat (3) @(negedge ring_clk);
        end
        default:
          fail($sformatf("ring answer %012h with status %b", response, response[41:40]));
      endcase
    end
    fail($sformatf("no OK answer to %s of address %02h after %0d attempts", write ? "write" : "read", address,
                   ATTEMPT_LIMIT));
  endtask

  task automatic program_stream(input int stream, input logic [31:0] param, input logic [31:0] recip);
    logic [31:0] answer;
    logic [7:0]  address;
    address = ADDR_CONTEXT + 8'(2 * stream);
    stream_param[stream] = param & PARAM_MASK;
    stream_recip[stream] = recip;
    ring_access(1'b1, address, param, answer);
    ring_access(1'b1, address + 8'd1, recip, answer);

    ring_access(1'b0, address, 32'd0, answer);
    if (answer != stream_param[stream])
      fail($sformatf("stream %0d CTX_PARAM reads %08h, expected %08h", stream, answer, stream_param[stream]));
    ring_access(1'b0, address + 8'd1, 32'd0, answer);
    if (answer != recip)
      fail($sformatf("stream %0d CTX_RECIP reads %08h, expected %08h", stream, answer, recip));
  endtask

  // PIXELS
  task automatic send_frame(input int frame);
    frame_param[frame] = stream_param[frame_stream[frame]];
    frame_recip[frame] = stream_recip[frame_stream[frame]];
    for (int row = 0; row < ROWS; row++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        bit taken;
        for (int i = 0; i < 8; i++)
          pix_tdata[10 * i +: 10] = sample(frame, row, 8 * beat + i);
        pix_tvalid = 1'b1;
        pix_tlast = (beat == BEATS - 1);
        pix_tuser = {row == ROWS - 1 && beat == BEATS - 1, row == 0 && beat == 0};
        pix_tid = 4'(frame_stream[frame]);
        do begin
          taken = pix_tready;
          @(negedge core_clk);
        end while (!taken);
      end
    end
    pix_tvalid = 1'b0;
    pix_tuser = 2'b00;
    pix_tlast = 1'b0;
  endtask

  // STIMULUS
  // Blocks are flat or carry a few levels of noise, which keeps SL below 1022, so R bit 31 always moves the mean.
  task automatic plan_frames();
    int masks [0:3];
    int random_streams [0:4];
    masks = '{0, 1, 3, 7};
    random_streams = '{8, 11, 12, 13, 14};

    frame_stream = '{2, 3, 5, 6, 8, 11, 12, 13, 14, 3, 6, 2};
    frame_mask[0] = '{0, 1, 3, 7};
    frame_mask[1] = '{0, 3, 1, 7};
    frame_mask[2] = '{0, 0, 0, 7};
    frame_mask[3] = '{0, 0, 1, 3};
    for (int frame = 4; frame < 9; frame++)
      for (int b = 0; b < BLOCKS; b++)
        frame_mask[frame][b] = masks[mix(frame, 99, b) & 32'h3];
    frame_mask[9] = '{7, 7, 7, 7};
    frame_mask[10] = '{0, 1, 0, 0};
    frame_mask[11] = '{0, 0, 0, 0};
    for (int frame = 0; frame < FRAMES; frame++)
      frame_level[frame] = 100 + 57 * frame;

    program_stream(2, {2'b00, 6'd8, 2'b00, 6'd30, 8'h40, 8'd1}, 32'h4000_0000);
    program_stream(3, {2'b00, 6'd6, 2'b00, 6'd26, 8'h30, 8'd2}, 32'h8000_0000);
    program_stream(5, {2'b00, 6'd63, 2'b00, 6'd1, 8'h7F, 8'd0}, 32'hC000_0000);
    program_stream(6, {2'b11, 6'd12, 2'b11, 6'd40, 8'h20, 8'd0}, 32'hFFFF_FFFF);
    foreach (random_streams[i]) begin
      logic [31:0] pick;
      pick = $urandom();
      program_stream(random_streams[i], {2'b00, 6'(pick[5:0]), 2'b00, 6'(pick[11:6] % 52), 1'b0, pick[18:12], 6'd0,
                                         pick[21:20]}, $urandom());
    end
  endtask

  // MAIN
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    #40;
    ring_rst_n = 1'b1;
    #15;
    core_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    @(negedge core_clk);
    while (pix_tready !== 1'b1)
      @(negedge core_clk);
    armed = 1'b1;

    plan_frames();
    @(negedge core_clk);
    for (int frame = 0; frame < FRAMES; frame++)
      send_frame(frame);

    while (decisions_seen < FRAMES)
      @(negedge core_clk);
    repeat (200) @(negedge core_clk);
    if (blocks_seen != BLOCKS * FRAMES)
      fail($sformatf("%0d block records, expected %0d", blocks_seen, BLOCKS * FRAMES));
    if (bit31_parities != 2'b11)
      fail($sformatf("frames with R bit 31 set and mean below 511 cover parities %b only", bit31_parities));
    $display("%0d frames, %0d with R bit 31 set, %0d core cycles", FRAMES, bit31_frames, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
