// Standalone testbench of the chan_group partition against the reference model's samples
`timescale 1ns/1ps

module chan_group_tb;

  import snowbell_pkg::*;

  localparam int SAMPLES = 4096;
  localparam int CHANNEL_BEATS = 16 * PACKET_BEATS;
  localparam int WATCHDOG_CYCLES = 1_000_000;

  // Slot register numbers
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_MODE = 4'd1;
  localparam logic [3:0] REG_STEP = 4'd2;
  localparam logic [3:0] REG_CHANNEL = 4'd3;
  localparam logic [3:0] REG_STATUS = 4'd4;
  localparam logic [3:0] REG_PAD = 4'd5;
  localparam logic [3:0] REG_NULL = 4'd6;
  localparam logic [3:0] REG_DISCARD = 4'd7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // The clock period is fixed at 8.695 ns and +period_ns is not read. With a delay known only at
  // run time, Verilator 5.046 evaluates the partition's registers a second time in its active
  // region, and its function inlining there widens int'() of a 4-bit argument from the wrong bit
  // (the interleaver's branch offsets), so the bench would fail on correct RTL.
  localparam real PERIOD_NS = 8.695;

  always #(PERIOD_NS / 2.0) clk = !clk;

  // Ports
  logic        frame_sync;
  logic        in_valid;
  logic        in_sop;
  logic [1:0]  in_slot;
  logic [31:0] in_data;
  logic [3:0]  in_credit;
  logic        out_valid;
  logic [1:0]  out_slot;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        mem_req_valid;
  logic        mem_req_write;
  logic [11:0] mem_req_addr;
  logic [3:0]  mem_req_mask;
  logic [31:0] mem_req_wdata;
  logic        mem_req_credit;
  logic        mem_rsp_valid;
  logic [31:0] mem_rsp_rdata;
  logic        cfg_valid;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  chan_group dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_sync     (frame_sync),
    .in_valid       (in_valid),
    .in_sop         (in_sop),
    .in_slot        (in_slot),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .out_valid      (out_valid),
    .out_slot       (out_slot),
    .out_i          (out_i),
    .out_q          (out_q),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_mask   (mem_req_mask),
    .mem_req_wdata  (mem_req_wdata),
    .mem_req_credit (mem_req_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_rdata  (mem_rsp_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int cycle = 0;
  int stall_percent = 0;
  int credit_delay = 1;
  int corrupt_sample = -1;
  int pool_fault = 0;
  int packet_sets = 1;
  int extra_cycles = 0;
  int burst_beats = 160;
  string test_name = "mixed";
  string case_folder = "tests/cases";

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish(0);
    end
  end

  // Frame sync every eight cycles; the partition's frame cycle 0 follows it by one cycle
  int frame_phase = 0;

  always @(posedge clk) begin
    frame_phase <= (frame_phase + 1) % 8;
    frame_sync <= frame_phase == 7;
  end

  int local_cycle;

  assign local_cycle = (frame_phase + 7) % 8;

  // Packets of every channel
  logic [31:0] packet_words [12][CHANNEL_BEATS];

  logic [31:0] file_words [CHANNEL_BEATS];

  task automatic load_packets();
    for (int channel = 0; channel < 12; channel++) begin
      $readmemh($sformatf("%s/packets/ch%02d.mem", case_folder, channel), file_words);
      for (int k = 0; k < CHANNEL_BEATS; k++) begin
        packet_words[channel][k] = file_words[k];
      end
    end
  endtask

  // Sender: one beat a cycle over the slots, each slot spending its own credits. A forced beat
  // goes out at once whatever the slot's credits, ahead of the other slots, and a beat that
  // expects no credit back (one sent into a full FIFO) spends none.
  typedef struct packed {
    logic        sop;
    logic [31:0] data;
    logic        forced;
    logic        counted;
  } beat_t;

  beat_t beat_queue [4][$];
  int    credits [4];
  int    beats_sent [4];
  int    credits_back [4];
  bit    sender_live [4];
  bit    ignore_credits [4];
  int    sender_turn = 0;

  task automatic queue_packets(input int slot, input int channel, input int first_beat, input int count);
    for (int k = first_beat; k < first_beat + count; k++) begin
      beat_queue[slot].push_back('{sop: (k % PACKET_BEATS) == 0, data: packet_words[channel][k],
                                   forced: 1'b0, counted: 1'b1});
    end
  endtask

  task automatic queue_forced(input int slot, input int count, input bit counted, input bit next = 1'b0);
    for (int k = 0; k < count; k++) begin
      if (next) begin
        beat_queue[slot].push_front('{sop: 1'b0, data: $urandom, forced: 1'b1, counted: counted});
      end else begin
        beat_queue[slot].push_back('{sop: 1'b0, data: $urandom, forced: 1'b1, counted: counted});
      end
    end
  endtask

  always @(posedge clk) begin
    int chosen;
    for (int s = 0; s < 4; s++) begin
      if (in_credit[s]) begin
        credits[s]++;
        credits_back[s]++;
        if (credits[s] > 4 && !ignore_credits[s]) begin
          fail($sformatf("slot %0d holds %0d credits", s, credits[s]));
        end
      end
    end
    chosen = -1;
    for (int s = 0; s < 4; s++) begin
      if (chosen < 0 && sender_live[s] && beat_queue[s].size() != 0 && beat_queue[s][0].forced) begin
        chosen = s;
      end
    end
    for (int k = 0; k < 4; k++) begin
      int s;
      s = (sender_turn + k) % 4;
      if (chosen < 0 && sender_live[s] && beat_queue[s].size() != 0 && (credits[s] > 0 || ignore_credits[s])) begin
        chosen = s;
      end
    end
    if (!rst_n) begin
      chosen = -1;
    end
    if (chosen >= 0) begin
      beat_t beat;
      beat = beat_queue[chosen].pop_front();
      in_valid <= 1'b1;
      in_slot <= 2'(chosen);
      in_sop <= beat.sop;
      in_data <= beat.data;
      if (beat.counted) begin
        credits[chosen]--;
        beats_sent[chosen]++;
      end
      sender_turn <= (chosen + 1) % 4;
    end else begin
      in_valid <= 1'b0;
      in_slot <= 2'd0;
      in_sop <= 1'b0;
      in_data <= '0;
    end
  end

  // Pool: 4-entry landing FIFO, in-order service, read data seven cycles after the request
  // register when nothing stalls
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [3:0]  mask;
    logic [31:0] data;
  } request_t;

  logic [31:0] pool [4096];
  request_t    landing [$];
  logic [3:0]  response_valid;
  logic [31:0] response_data [4];
  logic [15:0] credit_line;
  int          reads_issued = 0;
  int          writes_issued = 0;
  int          reads_served = 0;
  int          slot_channel [4] = '{-1, -1, -1, -1};

  initial begin
    for (int word = 0; word < 4096; word++) begin
      pool[word] = $urandom;
    end
    response_valid = '0;
    credit_line = '0;
    mem_rsp_valid = 1'b0;
    mem_rsp_rdata = '0;
    mem_req_credit = 1'b0;
  end

  // Channel c owns the 281 words from word 341c
  localparam int REGION_USED = 281;

  function automatic bit in_region(input logic [11:0] address);
    for (int s = 0; s < 4; s++) begin
      if (slot_channel[s] >= 0 && int'(address) >= REGION_WORDS * slot_channel[s]
          && int'(address) < REGION_WORDS * slot_channel[s] + REGION_USED) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The pool's landing FIFO and return path are reset with the partition
  always @(posedge clk or negedge rst_n) begin
    logic served_read;
    logic [31:0] served_data;
    logic served;
    served = 1'b0;
    served_read = 1'b0;
    served_data = '0;
    if (!rst_n) begin
      landing.delete();
      response_valid <= '0;
      credit_line <= '0;
      mem_rsp_valid <= 1'b0;
      mem_req_credit <= 1'b0;
    end else begin
      if (landing.size() != 0 && $urandom_range(99) >= stall_percent) begin
        request_t head;
        head = landing.pop_front();
        served = 1'b1;
        if (head.write) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (head.mask[lane]) begin
              pool[head.addr][8 * lane +: 8] = head.data[8 * lane +: 8];
            end
          end
        end else begin
          served_read = 1'b1;
          served_data = pool[head.addr];
          if (pool_fault != 0 && (reads_served + 1) % pool_fault == 0) begin
            served_data = served_data ^ 32'h0101_0101;
          end
          reads_served++;
        end
      end
      if (mem_req_valid) begin
        if (!in_region(mem_req_addr)) begin
          fail($sformatf("pool request to word %0d, outside the regions of the slots' channels", mem_req_addr));
        end
        landing.push_back('{write: mem_req_write, addr: mem_req_addr, mask: mem_req_mask, data: mem_req_wdata});
        if (mem_req_write) begin
          writes_issued++;
          if (mem_req_mask == 4'd0) begin
            fail("write with an empty byte mask");
          end
        end else begin
          reads_issued++;
        end
        if (landing.size() > 4) begin
          fail("landing FIFO overflow: request sent without a credit");
        end
      end
      response_valid <= {response_valid[2:0], served_read};
      response_data[0] <= served_data;
      for (int k = 1; k < 4; k++) begin
        response_data[k] <= response_data[k-1];
      end
      mem_rsp_valid <= response_valid[3];
      mem_rsp_rdata <= response_valid[3] ? response_data[3] : 32'hDEAD_BEEF;
      credit_line <= {credit_line[14:0], served};
      mem_req_credit <= credit_line[credit_delay - 1];
    end
  end

  // Outputs held low while the partition is in reset, from its first clock edge
  int reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
      if (reset_edges > 0 && (in_credit != '0 || out_valid || mem_req_valid || cfg_rvalid)) begin
        fail("an output is high during the reset");
      end
    end
  end

  // Configuration access, one at a time
  task automatic slot_write(input int slot, input logic [3:0] register, input logic [31:0] value);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr <= {2'(slot), register};
    cfg_wdata <= value;
    @(posedge clk);
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
  endtask

  task automatic slot_read(input int slot, input logic [3:0] register, output logic [31:0] value);
    int wait_cycles;
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= {2'(slot), register};
    @(posedge clk);
    cfg_valid <= 1'b0;
    wait_cycles = 0;
    while (!cfg_rvalid) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 4) begin
        fail("read not answered within four cycles");
        break;
      end
    end
    value = cfg_rdata;
  endtask

  // Expected samples and the output checker
  logic [23:0] expected [4][SAMPLES];
  int          checked [4];
  int          last_output [4];
  bit          checking [4];
  bit          running [4];
  bit          stopping [4];
  string       slot_case [4];

  always @(posedge clk) begin
    if (out_valid) begin
      int s;
      s = int'(out_slot);
      if (local_cycle != 2 * s) begin
        fail($sformatf("slot %0d sample in frame cycle %0d", s, local_cycle));
      end
      if (!running[s] && !stopping[s]) begin
        fail($sformatf("slot %0d emits while disabled", s));
      end
      if (running[s] && last_output[s] >= 0 && cycle - last_output[s] != 8) begin
        fail($sformatf("slot %0d skipped a frame (%0d cycles)", s, cycle - last_output[s]));
      end
      last_output[s] <= cycle;
      if (checking[s] && checked[s] < SAMPLES) begin
        if ({out_q, out_i} !== expected[s][checked[s]]) begin
          if (errors < 20) begin
            fail($sformatf("slot %0d (%s) sample %0d: got %06h, expected %06h", s, slot_case[s],
                           checked[s], {out_q, out_i}, expected[s][checked[s]]));
          end else begin
            errors++;
          end
        end
        checked[s]++;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (running[s] && last_output[s] >= 0 && cycle - last_output[s] > 8) begin
        fail($sformatf("slot %0d stopped emitting", s));
        last_output[s] <= -1;
      end
    end
  end

  logic [23:0] file_samples [SAMPLES];

  task automatic load_expected(input int slot, input string path);
    for (int k = 0; k < SAMPLES; k++) begin
      file_samples[k] = 'x;
    end
    $readmemh(path, file_samples);
    for (int k = 0; k < SAMPLES; k++) begin
      if ($isunknown(file_samples[k])) begin
        fail($sformatf("%s has no sample %0d", path, k));
        break;
      end
      expected[slot][k] = file_samples[k];
    end
    if (slot == 0 && corrupt_sample >= 0 && corrupt_sample < SAMPLES) begin
      expected[slot][corrupt_sample][0] = !expected[slot][corrupt_sample][0];
    end
  endtask

  // Slot control
  task automatic start_slot(input int slot, input int channel, input int order, input bit annex_c,
                            input logic [31:0] step, input bit compare, input int mode_code = -1);
    int code;
    string step_text;
    case (order)
      16: code = 0;
      32: code = 1;
      64: code = 2;
      128: code = 3;
      default: code = 4;
    endcase
    if (mode_code >= 0) begin
      code = mode_code;
    end
    step_text = $sformatf("%08h", step);
    slot_case[slot] = $sformatf("ch%02d_q%0d_%s_%s", channel, order, annex_c ? "C" : "A", step_text.toupper());
    if (compare) begin
      load_expected(slot, {case_folder, "/expect/", slot_case[slot], ".mem"});
    end
    checked[slot] = 0;
    checking[slot] = compare;
    last_output[slot] = -1;
    slot_write(slot, REG_MODE, {27'd0, annex_c, 1'b0, 3'(code)});
    slot_write(slot, REG_STEP, step);
    slot_write(slot, REG_CHANNEL, 32'(channel));
    expect_register(slot, REG_MODE, 32'hFFFF_FFFF, {27'd0, annex_c, 1'b0, 3'(code)}, "MODE as written");
    expect_register(slot, REG_STEP, 32'hFFFF_FFFF, step, "STEP as written");
    expect_register(slot, REG_CHANNEL, 32'hFFFF_FFFF, 32'(channel), "CHANNEL as written");
    slot_channel[slot] = channel;
    slot_write(slot, REG_CTRL, 32'd1);
    running[slot] = 1'b1;
    credits[slot] = 4;
    beats_sent[slot] = 0;
    credits_back[slot] = 0;
    sender_live[slot] = 1'b1;
  endtask

  task automatic stop_slot(input int slot);
    logic [31:0] status;
    int wait_cycles;
    stopping[slot] = 1'b1;
    running[slot] = 1'b0;
    sender_live[slot] = 1'b0;
    beat_queue[slot].delete();
    slot_write(slot, REG_CTRL, 32'd0);
    // The output stops three cycles after the write leaves the bench
    repeat (3) @(posedge clk);
    stopping[slot] = 1'b0;
    last_output[slot] = -1;
    wait_cycles = 0;
    do begin
      slot_read(slot, REG_STATUS, status);
      wait_cycles++;
    end while (!status[1] && wait_cycles < 200);
    if (!status[1]) begin
      fail($sformatf("slot %0d not idle after disable", slot));
    end
    if (status[0] || status[2]) begin
      fail($sformatf("slot %0d status %h after disable", slot, status));
    end
  endtask

  task automatic expect_register(input int slot, input logic [3:0] register, input logic [31:0] mask,
                                 input logic [31:0] value, input string name);
    logic [31:0] seen;
    slot_read(slot, register, seen);
    if ((seen & mask) !== value) begin
      fail($sformatf("slot %0d %s reads %h, expected %h", slot, name, seen & mask, value));
    end
  endtask

  task automatic wait_checked();
    int waited;
    waited = 0;
    while (waited < 300_000) begin
      bit done;
      done = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (checking[s] && checked[s] < SAMPLES) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    for (int s = 0; s < 4; s++) begin
      if (checking[s] && checked[s] < SAMPLES) begin
        fail($sformatf("slot %0d (%s) gave only %0d samples", s, slot_case[s], checked[s]));
      end
    end
  endtask

  // Four slots from the mixed table, all with the same status checks
  task automatic run_compared(input int channel [4], input int order [4], input bit annex_c [4],
                              input logic [31:0] step [4]);
    for (int s = 0; s < 4; s++) begin
      start_slot(s, channel[s], order[s], annex_c[s], step[s], 1'b1);
      for (int set = 0; set < packet_sets; set++) begin
        queue_packets(s, channel[s], 0, CHANNEL_BEATS);
      end
    end
    wait_checked();
    // Longer runs reach the steady pool load, once every delay line is filled
    repeat (extra_cycles) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      expect_register(s, REG_STATUS, 32'h1F, 32'h05, "STATUS");
      expect_register(s, REG_PAD, 32'hFFFF, 32'd0, "PAD_COUNT");
      expect_register(s, REG_NULL, 32'hFFFF, 32'd0, "NULL_COUNT");
      expect_register(s, REG_DISCARD, 32'hFFFF, 32'd0, "DISCARD_COUNT");
      $display("slot %0d %s: %0d samples compared", s, slot_case[s], checked[s]);
    end
    for (int s = 0; s < 4; s++) begin
      stop_slot(s);
    end
  endtask

  task automatic run_mixed();
    run_compared('{0, 1, 2, 3}, '{16, 32, 64, 128}, '{0, 1, 0, 1},
                 '{32'hF79CB2DE, 32'hC0000000, 32'h80000000, 32'h55555555});
    run_compared('{4, 9, 11, 6}, '{256, 256, 256, 32}, '{0, 1, 1, 0},
                 '{32'h01000000, 32'hF0000000, 32'hF79CB2DE, 32'hF79CB2DE});
    run_compared('{7, 8, 10, 5}, '{64, 128, 64, 16}, '{1, 0, 0, 1},
                 '{32'h9E3779B9, 32'h7FFFFFFF, 32'h12345678, 32'h20000000});
  endtask

  task automatic run_workload();
    run_compared('{0, 5, 10, 11}, '{256, 256, 256, 256}, '{0, 0, 0, 0},
                 '{32'hF79CB2DE, 32'hF79CB2DE, 32'hF79CB2DE, 32'hF79CB2DE});
  endtask

  // Packet rules on slot 0 (fast) and the overflow flag on slot 1 (slow)
  task automatic run_rules();
    logic [31:0] value;

    start_slot(0, 0, 256, 1'b0, 32'hF79CB2DE, 1'b0);
    // Five beats without sop are discarded as they arrive, then packet 0 and part of packet 1
    queue_packets(0, 0, 1, 5);
    queue_packets(0, 0, 0, PACKET_BEATS + 20);
    repeat (12_000) @(posedge clk);
    expect_register(0, REG_PAD, 32'hFFFF, 32'd1, "PAD_COUNT after an underrun");
    expect_register(0, REG_DISCARD, 32'hFFFF, 32'd5, "DISCARD_COUNT before sop");
    slot_read(0, REG_NULL, value);
    if (value[15:0] == 16'd0) begin
      fail("no null packet while the FIFO was empty");
    end
    if (credits_back[0] != beats_sent[0]) begin
      fail($sformatf("slot 0: %0d beats sent, %0d credits back", beats_sent[0], credits_back[0]));
    end

    // The late rest of packet 1 is discarded, packet 2 is taken
    queue_packets(0, 0, PACKET_BEATS + 20, PACKET_BEATS - 20);
    queue_packets(0, 0, 2 * PACKET_BEATS, PACKET_BEATS);
    // A packet cut short by the next sop is padded without discarding
    queue_packets(0, 0, 3 * PACKET_BEATS, 10);
    queue_packets(0, 0, 4 * PACKET_BEATS, PACKET_BEATS);
    repeat (20_000) @(posedge clk);
    expect_register(0, REG_DISCARD, 32'hFFFF, 32'd5 + 32'(PACKET_BEATS - 20), "DISCARD_COUNT after the late beats");
    expect_register(0, REG_PAD, 32'hFFFF, 32'd2, "PAD_COUNT after the short packet");
    if (credits_back[0] != beats_sent[0]) begin
      fail($sformatf("slot 0: %0d beats sent, %0d credits back", beats_sent[0], credits_back[0]));
    end
    expect_register(0, REG_STATUS, 32'h1F, 32'h05, "STATUS");

    // A slow slot fills its FIFO; a beat beyond the credits is dropped and flagged
    start_slot(1, 1, 256, 1'b0, 32'h01000000, 1'b0);
    queue_packets(1, 1, 0, 2 * PACKET_BEATS);
    repeat (4_000) @(posedge clk);
    expect_register(1, REG_STATUS, 32'h1F, 32'h05, "STATUS before the overflow");
    ignore_credits[1] = 1'b1;
    repeat (20) @(posedge clk);
    ignore_credits[1] = 1'b0;
    expect_register(1, REG_STATUS, 32'h1F, 32'h15, "STATUS after the overflow");

    stop_slot(0);
    stop_slot(1);
    expect_register(0, REG_CTRL, 32'h1, 32'h0, "CTRL");
    // A fresh enable clears the counters
    start_slot(0, 3, 128, 1'b1, 32'h55555555, 1'b1);
    queue_packets(0, 3, 0, CHANNEL_BEATS);
    expect_register(0, REG_PAD, 32'hFFFF, 32'd0, "PAD_COUNT after enable");
    expect_register(0, REG_DISCARD, 32'hFFFF, 32'd0, "DISCARD_COUNT after enable");
    wait_checked();
    $display("slot 0 %s after the rules: %0d samples compared", slot_case[0], checked[0]);
  endtask

  // Core reset in mid-traffic. A read answer is on cfg_rvalid when the reset asserts, between
  // two clock edges, and must fall at once. The first access after the release is answered and
  // the slots start again from clean contexts.
  task automatic run_reset();
    int wait_cycles;

    for (int s = 0; s < 4; s++) begin
      start_slot(s, s, 16 << s, s[0], 32'hF79CB2DE >> s, 1'b0);
      queue_packets(s, s, 0, 4 * PACKET_BEATS);
    end
    repeat (8_000) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      if (last_output[s] < 0) begin
        fail($sformatf("slot %0d gives no samples before the reset", s));
      end
    end

    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= {2'd2, REG_STATUS};
    @(posedge clk);
    cfg_valid <= 1'b0;
    @(posedge cfg_rvalid);
    #(PERIOD_NS / 4.0);
    for (int s = 0; s < 4; s++) begin
      running[s] = 1'b0;
      checking[s] = 1'b0;
      sender_live[s] = 1'b0;
      beat_queue[s].delete();
      credits[s] = 0;
    end
    rst_n = 1'b0;
    #(PERIOD_NS / 8.0);
    if (cfg_rvalid || in_credit != '0 || out_valid || mem_req_valid) begin
      fail($sformatf("outputs not cleared as the reset asserts: cfg_rvalid %b, in_credit %b, out_valid %b, mem_req_valid %b",
                     cfg_rvalid, in_credit, out_valid, mem_req_valid));
    end
    repeat (32) @(posedge clk);

    // Release on a clock edge, as the top's register does, with a read in the first cycle after it
    rst_n <= 1'b1;
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= {2'd1, REG_STATUS};
    @(posedge clk);
    cfg_valid <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!cfg_rvalid && wait_cycles < 5);
    if (!cfg_rvalid) begin
      fail("no answer to the first read after the reset");
    end else if ((cfg_rdata & 32'h1F) !== 32'h02) begin
      fail($sformatf("first read after the reset gives STATUS %h", cfg_rdata));
    end

    for (int s = 0; s < 4; s++) begin
      expect_register(s, REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after reset");
      expect_register(s, REG_MODE, 32'hFFFF_FFFF, 32'd0, "MODE after reset");
      expect_register(s, REG_STEP, 32'hFFFF_FFFF, 32'd0, "STEP after reset");
      expect_register(s, REG_CHANNEL, 32'hFFFF_FFFF, 32'd0, "CHANNEL after reset");
      expect_register(s, REG_STATUS, 32'hFFFF_FFFF, 32'h02, "STATUS after reset");
      expect_register(s, REG_PAD, 32'hFFFF_FFFF, 32'd0, "PAD_COUNT after reset");
      expect_register(s, REG_NULL, 32'hFFFF_FFFF, 32'd0, "NULL_COUNT after reset");
      expect_register(s, REG_DISCARD, 32'hFFFF_FFFF, 32'd0, "DISCARD_COUNT after reset");
    end

    run_compared('{4, 9, 11, 6}, '{256, 256, 256, 32}, '{0, 1, 1, 0},
                 '{32'h01000000, 32'hF0000000, 32'hF79CB2DE, 32'hF79CB2DE});
  endtask

  // A beat sent into a full FIFO, on every slot. The slots run slowly, so their FIFOs fill and
  // stay full; the extra beat is dropped without a credit and sets the overflow flag.
  task automatic run_fifo_full();
    int quiet;
    int back;

    start_slot(0, 4, 256, 1'b0, 32'h01000000, 1'b1);
    for (int s = 1; s < 4; s++) begin
      start_slot(s, s, 256, 1'b0, 32'h01000000, 1'b0);
    end
    for (int s = 0; s < 4; s++) begin
      queue_packets(s, s == 0 ? 4 : s, 0, 2 * PACKET_BEATS);
    end
    repeat (3_000) @(posedge clk);

    for (int s = 0; s < 4; s++) begin
      expect_register(s, REG_STATUS, 32'h11, 32'h01, "STATUS before the overflow");
      quiet = 0;
      while (quiet < 100) begin
        @(posedge clk);
        if (credits[s] == 0 && !in_credit[s]) begin
          quiet++;
        end else begin
          quiet = 0;
        end
      end
      back = credits_back[s];
      queue_forced(s, 1, 1'b0, 1'b1);
      repeat (20) @(posedge clk);
      if (credits_back[s] != back) begin
        fail($sformatf("slot %0d returned a credit for a beat dropped at a full FIFO", s));
      end
      expect_register(s, REG_STATUS, 32'h11, 32'h11, "STATUS after the overflow");
    end

    // The packets go on without the dropped beat
    wait_checked();
    $display("slot 0 %s with an overflow: %0d samples compared", slot_case[0], checked[0]);

    // Disabled with full FIFOs, then started again
    for (int s = 0; s < 4; s++) begin
      stop_slot(s);
    end
    run_compared('{0, 1, 2, 3}, '{16, 32, 64, 128}, '{0, 1, 0, 1},
                 '{32'hF79CB2DE, 32'hC0000000, 32'h80000000, 32'h55555555});
  endtask

  // MODE codes 5 to 7, which the top refuses, read back as written and map as 256-QAM
  task automatic run_orders();
    int          channel [4] = '{0, 9, 11, 4};
    bit          annex_c [4] = '{0, 1, 1, 0};
    logic [31:0] step [4] = '{32'hF79CB2DE, 32'hF0000000, 32'hF79CB2DE, 32'h01000000};

    for (int s = 0; s < 4; s++) begin
      start_slot(s, channel[s], 256, annex_c[s], step[s], 1'b1, 4 + s);
      expect_register(s, REG_MODE, 32'hFFFF_FFFF, {27'd0, annex_c[s], 1'b0, 3'(4 + s)}, "MODE");
      queue_packets(s, channel[s], 0, CHANNEL_BEATS);
    end
    wait_checked();
    for (int s = 0; s < 4; s++) begin
      expect_register(s, REG_STATUS, 32'h1F, 32'h05, "STATUS");
      $display("slot %0d %s with code %0d: %0d samples compared", s, slot_case[s], 4 + s, checked[s]);
    end
    for (int s = 0; s < 4; s++) begin
      stop_slot(s);
    end
  endtask

  // A packet that runs on past 47 beats, one beat every cycle. Every extra beat is discarded as
  // it arrives while the slot still pops the packet's last beats, so credits fall due faster
  // than the one pulse a cycle that returns them, and none may be lost.
  task automatic run_discards();
    int channel [4] = '{0, 5, 10, 11};
    int waited;

    for (int s = 0; s < 4; s++) begin
      start_slot(s, channel[s], 256, 1'b0, 32'hF79CB2DE, 1'b1);
      queue_packets(s, channel[s], 0, (s + 2) * PACKET_BEATS);
      queue_forced(s, burst_beats, 1'b1);
      queue_packets(s, channel[s], (s + 2) * PACKET_BEATS, CHANNEL_BEATS - (s + 2) * PACKET_BEATS);
    end
    wait_checked();

    // Every beat sent comes back as one credit once the sender is done
    waited = 0;
    while (waited < 100_000 && (beat_queue[0].size() + beat_queue[1].size() + beat_queue[2].size()
                                + beat_queue[3].size()) != 0) begin
      @(posedge clk);
      waited++;
    end
    repeat (1_000) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      if (credits[s] != 4 || credits_back[s] != beats_sent[s]) begin
        fail($sformatf("slot %0d: %0d beats sent, %0d credits back, %0d held", s, beats_sent[s],
                       credits_back[s], credits[s]));
      end
      expect_register(s, REG_DISCARD, 32'hFFFF, 32'(burst_beats), "DISCARD_COUNT after the long packet");
      expect_register(s, REG_PAD, 32'hFFFF, 32'd0, "PAD_COUNT after the long packet");
      expect_register(s, REG_STATUS, 32'h1F, 32'h05, "STATUS");
      $display("slot %0d %s with %0d beats discarded: %0d samples compared", s, slot_case[s],
               burst_beats, checked[s]);
    end
    for (int s = 0; s < 4; s++) begin
      stop_slot(s);
    end
  endtask

  // Slots stopped one after another while the last one runs on. Every request and return of the
  // stopped slots ends with them, and the running slot's samples stay exact to the end.
  task automatic run_stops();
    int channel [2][4] = '{'{1, 3, 6, 8}, '{7, 2, 9, 0}};
    int last [2] = '{2, 1};
    int first_stops [2][2] = '{'{0, 1}, '{2, 3}};
    int second_stop [2] = '{3, 0};

    for (int round = 0; round < 2; round++) begin
      int running_slot;
      running_slot = last[round];
      for (int s = 0; s < 4; s++) begin
        start_slot(s, channel[round][s], 256, 1'b0, STEP_MAX, 1'b1);
        queue_packets(s, channel[round][s], 0, CHANNEL_BEATS);
      end

      wait_samples(running_slot, 800);
      for (int k = 0; k < 2; k++) begin
        checking[first_stops[round][k]] = 1'b0;
        stop_slot(first_stops[round][k]);
      end
      wait_samples(running_slot, 1600);
      checking[second_stop[round]] = 1'b0;
      stop_slot(second_stop[round]);

      wait_checked();
      expect_register(running_slot, REG_STATUS, 32'h1F, 32'h05, "STATUS of the slot left running");
      expect_register(running_slot, REG_PAD, 32'hFFFF, 32'd0, "PAD_COUNT of the slot left running");
      expect_register(running_slot, REG_NULL, 32'hFFFF, 32'd0, "NULL_COUNT of the slot left running");
      $display("slot %0d %s running on alone: %0d samples compared", running_slot,
               slot_case[running_slot], checked[running_slot]);
      stop_slot(running_slot);
    end
  endtask

  // Discard counters driven to saturation, 65,540 beats without sop on every slot one after
  // another, then cleared by a fresh enable
  task automatic run_counters();
    int channel [4] = '{4, 8, 1, 11};
    int waited;

    for (int s = 0; s < 4; s++) begin
      start_slot(s, channel[s], 256, 1'b0, STEP_MAX, 1'b0);
      queue_packets(s, channel[s], 0, 2 * PACKET_BEATS);
      queue_forced(s, 65_540, 1'b1);
    end
    waited = 0;
    while (waited < 400_000 && (beat_queue[0].size() + beat_queue[1].size() + beat_queue[2].size()
                                + beat_queue[3].size()) != 0) begin
      @(posedge clk);
      waited++;
    end
    repeat (1_000) @(posedge clk);

    for (int s = 0; s < 4; s++) begin
      if (credits[s] != 4 || credits_back[s] != beats_sent[s]) begin
        fail($sformatf("slot %0d: %0d beats sent, %0d credits back, %0d held", s, beats_sent[s],
                       credits_back[s], credits[s]));
      end
      expect_register(s, REG_DISCARD, 32'hFFFF_FFFF, 32'h0000_FFFF, "DISCARD_COUNT at saturation");
      $display("slot %0d: %0d beats sent, DISCARD_COUNT saturated", s, beats_sent[s]);
      stop_slot(s);
      start_slot(s, channel[s], 256, 1'b0, STEP_MAX, 1'b0);
      expect_register(s, REG_STATUS, 32'h18, 32'h00, "STATUS flags after the enable");
      expect_register(s, REG_PAD, 32'hFFFF_FFFF, 32'd0, "PAD_COUNT after the enable");
      expect_register(s, REG_NULL, 32'hFFFF_FFFF, 32'd0, "NULL_COUNT after the enable");
      expect_register(s, REG_DISCARD, 32'hFFFF_FFFF, 32'd0, "DISCARD_COUNT after the enable");
    end
    for (int s = 0; s < 4; s++) begin
      stop_slot(s);
    end
  endtask

  task automatic wait_samples(input int slot, input int count);
    int waited;
    waited = 0;
    while (checked[slot] < count && waited < 100_000) begin
      @(posedge clk);
      waited++;
    end
    if (checked[slot] < count) begin
      fail($sformatf("slot %0d gave only %0d samples", slot, checked[slot]));
    end
  endtask

  // Sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    // Run: mixed, workload, rules, reset, fifo_full, orders, discards, stops or counters
    void'($value$plusargs("test=%s", test_name));
    // Pool stall in percent of cycles, and cycles from a pop to its credit pulse
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    if (credit_delay < 1 || credit_delay > 16) begin
      $display("BENCH FAIL: credit_delay out of range");
      $finish(0);
    end
    // Faults that must make the run fail: one wrong expected sample, or bad read data
    void'($value$plusargs("corrupt=%d", corrupt_sample));
    void'($value$plusargs("pool_fault=%d", pool_fault));
    // Case folder, packet sets sent per slot and cycles run after the comparison
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("packet_sets=%d", packet_sets));
    void'($value$plusargs("extra=%d", extra_cycles));
    // Extra beats of the long packets
    void'($value$plusargs("burst=%d", burst_beats));
    load_packets();
    for (int s = 0; s < 4; s++) begin
      credits[s] = 0;
      sender_live[s] = 1'b0;
      ignore_credits[s] = 1'b0;
      checking[s] = 1'b0;
      running[s] = 1'b0;
      stopping[s] = 1'b0;
      last_output[s] = -1;
    end
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    in_valid = 1'b0;
    frame_sync = 1'b0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    for (int s = 0; s < 4; s++) begin
      expect_register(s, REG_STATUS, 32'h1F, 32'h02, "STATUS after reset");
    end

    case (test_name)
      "mixed":     run_mixed();
      "workload":  run_workload();
      "rules":     run_rules();
      "reset":     run_reset();
      "fifo_full": run_fifo_full();
      "orders":    run_orders();
      "discards":  run_discards();
      "stops":     run_stops();
      "counters":  run_counters();
      default:     fail({"unknown test ", test_name});
    endcase

    $display("reads %0d, writes %0d", reads_issued, writes_issued);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish(0);
  end

endmodule
