// Top-level testbench of snowbell
`timescale 1ns/1ps
module snowbell_tb;
  import snowbell_tb_pkg::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Samples compared after each enable
  localparam int LONG_SAMPLES  = 4096;
  localparam int SHORT_SAMPLES = 1024;

  // Minimum reset lengths of the specification
  localparam int RST_MIN_CLK = 32;
  localparam int PRESET_MIN_PCLK = 8;
  localparam real PCLK_PERIOD = 20.0;

  string  test_name = "workload";
  string  cases = "tests/cases";
  real    clk_period = 8.695;
  longint cycle = 0;
  longint watchdog_cycles = 150000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b1;

  logic        ts_valid;
  logic [3:0]  ts_chan;
  logic        ts_sop;
  logic [31:0] ts_data;
  logic [11:0] ts_credit;
  logic [57:0] tx_data;

  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [8:0]  scan_out;

  // Addresses that no register decodes
  logic [11:0] unmapped_addresses [8] = '{12'h00C, 12'h0FC, 12'h1C0, 12'h1FC, 12'h280, 12'h400,
                                          12'h7FC, 12'hC00};

  // Settings tables of the generated cases
  settings_t workload_table [CHANNELS];
  settings_t mixed_table [CHANNELS];

  // Bench view of the registers
  settings_t settings [CHANNELS];
  bit        enabled [CHANNELS];
  int        map_group [CHANNELS];
  int        map_slot [CHANNELS];
  bit        credit_allowed [CHANNELS];
  longint    credit_quiet_from [CHANNELS];
  int        expect_discards [CHANNELS];

  // Clocks
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = real'(int'(clk_period * 1000.0) / 2) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(clk_period - high) clk = 1'b0;
    end
  end

  // pclk has no fixed phase to clk
  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  stream_sender u_sender (
    .clk       (clk),
    .rst_n     (rst_n),
    .ts_credit (ts_credit),
    .ts_valid  (ts_valid),
    .ts_chan   (ts_chan),
    .ts_sop    (ts_sop),
    .ts_data   (ts_data)
  );

  egress_checker u_checker (
    .clk     (clk),
    .rst_n   (rst_n),
    .tx_data (tx_data)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  snowbell dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ts_valid  (ts_valid),
    .ts_chan   (ts_chan),
    .ts_sop    (ts_sop),
    .ts_data   (ts_data),
    .ts_credit (ts_credit),
    .tx_data   (tx_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (9'b0),
    .scan_out  (scan_out)
  );

  // Watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
  end

  // Credits only for enabled channels, never in reset
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles > 8 && ts_credit != '0) begin
      fail("ts_credit in reset");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (ts_credit[c] && rst_n && !credit_allowed[c] && cycle > credit_quiet_from[c]) begin
        fail($sformatf("credit for ch %0d while disabled", c));
      end
    end
  end

  always @(negedge rst_n) begin
    clear_view();
  end

  function automatic void clear_view();
    for (int c = 0; c < CHANNELS; c++) begin
      settings[c] = make_settings(16, 1'b0, 32'h0);
      enabled[c] = 1'b0;
      map_group[c] = 0;
      map_slot[c] = 0;
      credit_allowed[c] = 1'b0;
      credit_quiet_from[c] = 0;
      expect_discards[c] = 0;
    end
  endfunction

  // The verdict is the last line before $finish
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Lines of the index read: tag, channel, order, annex, step
  task automatic load_tables();
    int file;
    int found;
    string line;
    string tag;
    string annex;
    int channel;
    int order;
    logic [31:0] step;
    found = 0;
    file = $fopen({cases, "/index.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/index.txt", cases));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %d %d %s %h", tag, channel, order, annex, step) == 5
          && channel >= 0 && channel < CHANNELS) begin
        if (tag == "workload") begin
          workload_table[channel] = make_settings(order, annex == "C", step);
          found |= 1 << channel;
        end else if (tag == "mixed") begin
          mixed_table[channel] = make_settings(order, annex == "C", step);
          found |= 1 << (channel + CHANNELS);
        end
      end
    end
    $fclose(file);
    if (found != (1 << (2 * CHANNELS)) - 1) begin
      fail("index lacks a workload or mixed channel");
    end
  endtask

  function automatic settings_t workload_settings(int channel);
    return workload_table[channel];
  endfunction

  function automatic settings_t mixed_settings(int channel);
    return mixed_table[channel];
  endfunction

  // ---------------------------------------------------------------------------------------
  // APB access

  function automatic void check_result(string kind, logic [11:0] address, apb_result_e result,
                                       bit want_error);
    if (result == APB_TIMEOUT) begin
      fail($sformatf("%s %03h: no pready", kind, address));
    end else if (result == APB_ABORTED) begin
      fail($sformatf("%s %03h: aborted", kind, address));
    end else if ((result == APB_ERROR) != want_error) begin
      fail($sformatf("%s %03h: pslverr %0d", kind, address, result == APB_ERROR));
    end
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_result_e result;
    u_apb.access(1'b1, address, data, unused, result);
    check_result("write", address, result, 1'b0);
  endtask

  task automatic apb_write_refused(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_result_e result;
    u_apb.access(1'b1, address, data, unused, result);
    check_result("write", address, result, 1'b1);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_result_e result;
    u_apb.access(1'b0, address, '0, data, result);
    check_result("read", address, result, 1'b0);
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] want);
    logic [31:0] value;
    apb_read(address, value);
    if (value != want) begin
      fail($sformatf("read %03h: %08h, expected %08h", address, value, want));
    end
  endtask

  task automatic read_slot(int channel, int register, output logic [31:0] value);
    apb_read(slot_addr(map_group[channel], map_slot[channel], register), value);
  endtask

  // ---------------------------------------------------------------------------------------
  // Channel control

  task automatic write_settings(int channel, settings_t value);
    apb_write(ch_mode_addr(channel), mode_value(value));
    apb_write(ch_step_addr(channel), value.step);
    settings[channel] = value;
  endtask

  task automatic try_enable(int channel, int group, int slot, output bit refused,
                            input bit compare = 1'b1);
    logic [31:0] unused;
    apb_result_e result;
    bit was_paused;
    bit was_allowed;
    longint was_quiet;
    was_paused = u_sender.paused[channel];
    was_allowed = credit_allowed[channel];
    was_quiet = credit_quiet_from[channel];

    // Beats of the old stream must not use the new credits
    progress($sformatf("enable ch %0d in %0d.%0d", channel, group, slot));
    u_sender.pause(channel);
    credit_allowed[channel] = 1'b1;
    u_apb.access(1'b1, ch_map_addr(channel), map_value(group, slot, 1'b1), unused, result);
    if (result == APB_TIMEOUT || result == APB_ABORTED) begin
      check_result("enable", ch_map_addr(channel), result, 1'b0);
    end
    refused = result != APB_OK;
    if (refused) begin
      u_sender.paused[channel] = was_paused;
      credit_allowed[channel] = was_allowed;
      credit_quiet_from[channel] = was_quiet;
      return;
    end
    if (u_apb.last_cycles + 1 > 64) begin
      fail($sformatf("enable of ch %0d took %0d pclk cycles", channel, u_apb.last_cycles + 1));
    end
    enabled[channel] = 1'b1;
    map_group[channel] = group;
    map_slot[channel] = slot;
    expect_discards[channel] = 0;
    if (compare) begin
      u_checker.claim(channel, group, slot, expect_name(cases, channel, settings[channel]));
    end else begin
      u_checker.expect_owner(channel, group, slot);
    end
    u_checker.release_slot(channel);
    u_sender.restart(channel);
  endtask

  task automatic enable_channel(int channel, int group, int slot, bit compare = 1'b1);
    bit refused;
    try_enable(channel, group, slot, refused, compare);
    if (refused) begin
      fail($sformatf("enable of ch %0d in %0d.%0d refused", channel, group, slot));
    end
  endtask

  task automatic disable_begin(int channel);
    credit_allowed[channel] = 1'b0;
    credit_quiet_from[channel] = NEVER;
    u_checker.disabling(channel);
  endtask

  task automatic disable_end(int channel);
    u_checker.disabled(channel);
    credit_quiet_from[channel] = cycle + 4;
    enabled[channel] = 1'b0;
  endtask

  // The group and slot fields of a disable are ignored
  task automatic disable_channel(int channel, bit wait_idle);
    progress($sformatf("disable ch %0d", channel));
    disable_begin(channel);
    apb_write(ch_map_addr(channel), map_value(int'($urandom_range(3, 0)), int'($urandom_range(3, 0)), 1'b0));
    disable_end(channel);
    read_check(ch_map_addr(channel), map_value(map_group[channel], map_slot[channel], 1'b0));
    if (wait_idle) begin
      wait_idle_channel(channel);
    end
  endtask

  task automatic wait_idle_channel(int channel);
    logic [31:0] status;
    status = '0;
    for (int n = 0; n < 100 && !status[1]; n++) begin
      apb_read(ch_status_addr(channel), status);
    end
    if (!status[1] || status[0]) begin
      fail($sformatf("ch %0d status %02h, not idle", channel, status));
    end
    u_checker.release_slot(channel);

    // The slot is stopped and keeps its settings until its next enable
    read_check(slot_addr(map_group[channel], map_slot[channel], SLOT_CTRL), 0);
    read_check(slot_addr(map_group[channel], map_slot[channel], SLOT_CHANNEL), channel);
  endtask

  // CH_STATUS credits against the sender's own count, while the channel is quiet
  task automatic check_credits(int channel);
    logic [31:0] status;
    apb_read(ch_status_addr(channel), status);
    if (int'(status[6:4]) != u_sender.credits[channel]) begin
      fail($sformatf("ch %0d: CH_STATUS credits %0d, sender holds %0d", channel, status[6:4],
                     u_sender.credits[channel]));
    end
  endtask

  task automatic wait_samples(int channel, int count);
    progress($sformatf("wait for %0d samples of ch %0d", count, channel));
    while (u_checker.index[channel] < count) begin
      if (!u_checker.comparing[channel]) begin
        fail($sformatf("ch %0d not compared", channel));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_beat(int channel, int beat);
    progress($sformatf("wait for beat %0d of ch %0d", beat, channel));
    while (u_sender.next_beat[channel] < beat) begin
      @(negedge clk);
    end
  endtask

  // Slot counters saturate at 16 bits
  function automatic int saturated(int count);
    return count > 32'hFFFF ? 32'hFFFF : count;
  endfunction

  task automatic check_slot_counters(int channel, int pad, int null_most, int discard);
    logic [31:0] value;
    read_slot(channel, SLOT_PAD, value);
    if (value != pad) begin
      fail($sformatf("ch %0d PAD_COUNT %0d, expected %0d", channel, value, pad));
    end
    read_slot(channel, SLOT_NULL, value);
    if (value > null_most) begin
      fail($sformatf("ch %0d NULL_COUNT %0d, at most %0d", channel, value, null_most));
    end
    read_slot(channel, SLOT_DISCARD, value);
    if (value != saturated(discard)) begin
      fail($sformatf("ch %0d DISCARD_COUNT %0d, expected %0d", channel, value, saturated(discard)));
    end
  endtask

  // The enable copied the channel's settings and number to its slot
  task automatic check_slot_settings(int channel);
    read_check(slot_addr(map_group[channel], map_slot[channel], SLOT_CTRL), 1);
    read_check(slot_addr(map_group[channel], map_slot[channel], SLOT_MODE),
               mode_value(settings[channel]));
    read_check(slot_addr(map_group[channel], map_slot[channel], SLOT_STEP), settings[channel].step);
    read_check(slot_addr(map_group[channel], map_slot[channel], SLOT_CHANNEL), channel);
  endtask

  // Every enabled channel runs clean, and nothing was dropped
  task automatic check_clean(bit drops_allowed);
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      read_check(ch_over_addr(c), 0);
      if (!drops_allowed) begin
        read_check(ch_drop_addr(c), 0);
      end
      if (enabled[c]) begin
        read_slot(c, SLOT_STATUS, value);
        if (value[4:0] != 5'b00101) begin
          fail($sformatf("ch %0d slot STATUS %02h", c, value[4:0]));
        end
        check_slot_counters(c, 0, 0, expect_discards[c]);
        check_slot_settings(c);
      end
    end
    read_check(ADDR_OVERRUN, 0);
  endtask

  // The sender spends one held credit on a beat without ts_sop, some clk cycles into the access
  // phase of an enable. The beat is either dropped as for a disabled channel or discarded by the
  // slot, and afterwards the sender holds four credits again.
  task automatic enable_with_beat(int channel, int group, int slot, int offset);
    logic [31:0] drops_before;
    logic [31:0] drops;
    logic [31:0] discards;
    disable_channel(channel, 1'b1);
    apb_read(ch_drop_addr(channel), drops_before);
    fork
      begin
        enable_channel(channel, group, slot);
        u_sender.pause(channel);
        u_checker.stop_compare(channel);
      end
      begin
        while (!(psel && penable)) begin
          @(posedge clk);
        end
        repeat (offset) @(posedge clk);
        u_sender.inject(channel, 1'b0, 32'($urandom));
      end
    join

    repeat (60) @(negedge clk);
    apb_read(ch_drop_addr(channel), drops);
    read_slot(channel, SLOT_DISCARD, discards);
    if (drops - drops_before + discards != 1) begin
      fail($sformatf("ch %0d beat %0d cycles into the enable: %0d dropped, %0d discarded",
                     channel, offset, drops - drops_before, discards));
    end
    check_credits(channel);
  endtask

  // Beats without ts_sop where a packet must start, after an enable (beat 0) or after a whole
  // packet. The slot discards and counts each one, so the samples stay those of the model.
  task automatic send_stray(int channel, int beat, int count);
    u_sender.add_stray(channel, beat, count);
    expect_discards[channel] += count;
  endtask

  // The stream stops at a packet start and goes on at its rate 1500 cycles later. The slot
  // inserts exactly one null packet, since at 6.952 Msym/s and 256-QAM a packet lasts about
  // 3,400 cycles and the next sop beat is waiting before it ends.
  task automatic starve_at_boundary(int channel);
    int packet;
    logic [31:0] value;
    packet = u_sender.next_beat[channel] / PACKET_BEATS + 1;
    u_sender.hold_at[channel] = packet * PACKET_BEATS;
    while (!u_sender.held[channel]) begin
      @(negedge clk);
    end
    u_checker.stop_compare(channel);
    repeat (1500) @(negedge clk);
    u_sender.resume(channel, 1'b1);
    wait_beat(channel, (packet + 2) * PACKET_BEATS);
    check_slot_counters(channel, 0, 1, 0);
    read_slot(channel, SLOT_NULL, value);
    if (value != 1) begin
      fail($sformatf("ch %0d NULL_COUNT %0d, expected 1", channel, value));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    apb_result_e result;
    for (int n = 0; n < 20; n++) begin
      u_apb.access(1'b0, ADDR_ID, '0, value, result);
      if (result == APB_OK) begin
        if (value != ID_VALUE) begin
          fail($sformatf("ID %08h", value));
        end
        return;
      end
      check_result("read", ADDR_ID, result, 1'b1);
    end
    fail("core never ready");
  endtask

  // ---------------------------------------------------------------------------------------
  // Resets

  // test_mode holds every reset net released until both resets fall, 1 ns in and before the
  // first clock edge, so every net falls then. In simulation an asynchronous clear acts only on
  // that fall, and a net that starts low would leave its flops in a random state for the
  // partitions' assertions to judge at the first clk edge.
  task automatic power_up(bit shortest);
    clear_view();
    #1.0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    if (shortest) begin
      #(PRESET_MIN_PCLK * PCLK_PERIOD) presetn = 1'b1;
      #(RST_MIN_CLK * clk_period - PRESET_MIN_PCLK * PCLK_PERIOD) rst_n = 1'b1;
    end else begin
      repeat (40) @(posedge clk);
      #3.7 presetn = 1'b1;
      #11.1 rst_n = 1'b1;
    end
    wait_core_ready();
  endtask

  task automatic core_reset(int clk_cycles);
    #(real'($urandom_range(9000, 0)) / 1000.0);
    rst_n = 1'b0;
    #(clk_cycles * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int pclk_cycles);
    presetn = 1'b0;
    #(pclk_cycles * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  // Fresh settings, compare from the enable
  task automatic start_channel(int channel, int group, int slot, settings_t value);
    write_settings(channel, value);
    enable_channel(channel, group, slot);
  endtask

  task automatic check_after_core_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      read_check(ch_map_addr(c), 0);
      read_check(ch_status_addr(c), 32'h2);
      read_check(ch_step_addr(c), 0);
      read_check(ch_drop_addr(c), 0);
      read_check(ch_over_addr(c), 0);
    end
    read_check(ADDR_OVERRUN, 0);
    read_check(ADDR_BAD_CHAN, 0);
    for (int g = 0; g < GROUPS; g++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic [31:0] value;
        for (int register = SLOT_CTRL; register <= SLOT_DISCARD; register++) begin
          apb_read(slot_addr(g, s, register), value);
          if (value != (register == SLOT_STATUS ? 32'h2 : 32'h0)) begin
            fail($sformatf("slot %0d.%0d register %0d reads %08h after reset", g, s, register,
                           value));
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // Runs

  // All twelve channels at 6.952 Msym/s, 256-QAM, three to a group
  task automatic run_workload();
    real figure;
    for (int c = 0; c < CHANNELS; c++) begin
      write_settings(c, workload_settings(c));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      enable_channel(c, c / 3, c % 3);
    end

    for (int c = 0; c < CHANNELS; c++) begin
      while (!u_checker.started[c]) begin
        @(negedge clk);
      end
    end
    u_checker.window_request = 1'b1;

    // Close the window before the first channel runs out of model samples
    while (u_checker.index[0] < LONG_SAMPLES - 16) begin
      @(negedge clk);
    end
    u_checker.window_request = 1'b0;
    while (!u_checker.window_done) begin
      @(negedge clk);
    end
    figure = 8.0 * real'(u_checker.window_samples) / real'(u_checker.window_end - u_checker.window_start);
    $display("FIGURE tx_samples_per_8_cycles %0.3f", figure);
    $display("FIGURE window_start_ns %0.0f", real'(u_checker.window_start) * clk_period);
    $display("FIGURE window_end_ns %0.0f", real'(u_checker.window_end) * clk_period);
    $display("window: %0d frames, %0d samples equal to the model",
             (u_checker.window_end - u_checker.window_start) / 8, u_checker.window_samples);

    for (int c = 0; c < CHANNELS; c++) begin
      wait_samples(c, LONG_SAMPLES);
    end
    check_clean(1'b0);
    read_check(ADDR_BAD_CHAN, 0);
  endtask

  // Channels of the contention phase that have no model samples, and their slots
  int spread_channel [9] = '{1, 7, 10, 3, 5, 8, 2, 9, 11};
  int spread_group [9] = '{0, 0, 0, 1, 1, 1, 2, 2, 3};
  int spread_slot [9] = '{0, 2, 3, 1, 2, 3, 0, 1, 1};

  // Every order and both annexes, four to a group in groups 0 to 2, then contention in the pool
  task automatic run_mixed();
    for (int c = 0; c < CHANNELS; c++) begin
      write_settings(c, mixed_settings(c));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      enable_channel(c, c / 4, c % 4);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wait_samples(c, LONG_SAMPLES);
    end
    check_clean(1'b0);

    // Pool contention. Neighbouring channels share banks, and every channel of group 0 has a
    // neighbour in another group. Channels without model samples run at steps a little apart, so
    // that the groups' requests meet in every relative phase.
    for (int c = 0; c < CHANNELS; c++) begin
      disable_channel(c, 1'b1);
    end
    start_channel(4, 0, 1, workload_settings(4));
    start_channel(0, 1, 0, workload_settings(0));
    start_channel(6, 3, 0, mixed_settings(6));
    foreach (spread_channel[n]) begin
      write_settings(spread_channel[n],
                     make_settings(256, 1'b0, STEP_MAX - 32'(n + 1) * 32'h0200_0000));
      enable_channel(spread_channel[n], spread_group[n], spread_slot[n], 1'b0);
    end
    wait_samples(4, LONG_SAMPLES);
    wait_samples(0, LONG_SAMPLES);
    wait_samples(6, LONG_SAMPLES);
    check_clean(1'b1);
  endtask

  // Credits across drops, a stalled slot, disable, remap and a core reset
  task automatic run_review_credits();
    int sent_start;
    int sent_end;
    int sent_final;
    int enable_cycles;
    logic [31:0] value;

    // Beats for a disabled channel and for channels 12 to 15
    for (int n = 0; n < 3; n++) begin
      u_sender.inject(5, n == 0, 32'h4710_5000 + n);
    end
    u_sender.inject(12, 1'b1, 32'h4700_0000);
    u_sender.inject(15, 1'b0, 32'h0);
    repeat (40) @(negedge clk);
    read_check(ch_drop_addr(5), 3);
    read_check(ch_over_addr(5), 0);
    read_check(ADDR_BAD_CHAN, 2);
    read_check(ADDR_OVERRUN, 0);
    check_credits(5);

    start_channel(0, 0, 0, workload_settings(0));
    enable_cycles = int'(real'(u_apb.last_cycles + 1) * PCLK_PERIOD / clk_period);
    start_channel(5, 1, 2, workload_settings(5));
    start_channel(7, 2, 1, workload_settings(7));
    start_channel(4, 3, 3, mixed_settings(4));
    write_settings(9, workload_settings(9));

    // A slot that has stopped taking bytes leaves no credit outstanding
    while (u_sender.credits[4] != 0 || cycle - u_sender.last_credit[4] < 2000) begin
      @(negedge clk);
    end
    check_credits(4);
    for (int n = 0; n < 3; n++) begin
      u_sender.inject(4, 1'b0, 32'hFFFF_FFFF);
    end
    repeat (40) @(negedge clk);
    read_check(ch_over_addr(4), 3);
    read_check(ch_drop_addr(4), 0);
    read_check(ADDR_OVERRUN, 32'h10);
    apb_write(ADDR_OVERRUN, 32'hFEF);
    read_check(ADDR_OVERRUN, 32'h10);
    apb_write(ADDR_OVERRUN, 32'h10);
    read_check(ADDR_OVERRUN, 0);

    // A quiet enabled channel holds four credits, and keeps them over disable and enable
    wait_samples(0, SHORT_SAMPLES / 2);
    u_sender.pause(0);
    u_checker.stop_compare(0);
    repeat (1500) @(negedge clk);
    check_credits(0);
    if (u_sender.credits[0] != SENDER_CREDITS) begin
      fail($sformatf("quiet ch 0 holds %0d credits", u_sender.credits[0]));
    end
    for (int offset = 0; offset <= enable_cycles + 4; offset++) begin
      enable_with_beat(0, 0, 0, offset);
    end
    disable_channel(0, 1'b1);
    check_credits(0);
    enable_channel(0, 0, 0);

    // Disable under traffic, the sender spends what it holds
    wait_samples(5, SHORT_SAMPLES);
    disable_begin(5);
    sent_start = u_sender.beats_sent[5];
    apb_write(ch_map_addr(5), map_value(1, 2, 1'b0));
    sent_end = u_sender.beats_sent[5];
    disable_end(5);
    while (u_sender.credits[5] != 0) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    sent_final = u_sender.beats_sent[5];
    apb_read(ch_drop_addr(5), value);
    if (value - 3 < sent_final - sent_end || value - 3 > sent_final - sent_start) begin
      fail($sformatf("ch 5 CH_DROP %0d after %0d to %0d late beats", value - 3,
                     sent_final - sent_end, sent_final - sent_start));
    end
    wait_idle_channel(5);
    check_credits(5);

    // Remap: channel 9 takes the slot, channel 5 moves on
    enable_channel(9, 1, 2);
    enable_channel(5, 3, 0);
    wait_samples(0, SHORT_SAMPLES);
    wait_samples(9, SHORT_SAMPLES);
    wait_samples(5, SHORT_SAMPLES);
    read_check(ch_over_addr(5), 0);
    read_check(ch_over_addr(9), 0);

    // Core reset at full rate
    core_reset(RST_MIN_CLK + 8);
    wait_core_ready();
    repeat (300) @(negedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      check_credits(c);
    end
    check_after_core_reset();
    start_channel(0, 2, 3, workload_settings(0));
    start_channel(5, 0, 1, workload_settings(5));
    start_channel(9, 1, 0, workload_settings(9));
    wait_samples(0, SHORT_SAMPLES);
    wait_samples(5, SHORT_SAMPLES);
    wait_samples(9, SHORT_SAMPLES);
    check_clean(1'b0);

    // Beats without ts_sop after an enable, more than DISCARD_COUNT can count. Each one returns
    // its credit, so the sender keeps going on four credits. The other streams are stopped first
    // because they would run out meanwhile.
    disable_channel(0, 1'b1);
    disable_channel(5, 1'b1);
    disable_channel(9, 1'b1);
    watchdog_cycles = cycle + 250000;
    start_channel(6, 0, 0, workload_settings(6));
    send_stray(6, 0, 32'h1_0000 + 40);
    while (u_sender.stray_left[6] != 0) begin
      @(negedge clk);
    end

    // The next enable of a slot clears its count
    start_channel(3, 0, 3, workload_settings(3));
    send_stray(3, 0, 3);
    wait_samples(3, SHORT_SAMPLES / 4);
    disable_channel(3, 1'b1);
    enable_channel(3, 0, 3);
    wait_samples(3, SHORT_SAMPLES / 2);
    wait_samples(6, SHORT_SAMPLES / 2);
    check_clean(1'b1);
  endtask

  // Disable inside a packet, starve inside a packet, enable again
  task automatic run_review_disable();
    logic [31:0] value;
    int packet;
    start_channel(3, 0, 1, workload_settings(3));
    start_channel(8, 2, 2, workload_settings(8));

    // Disable at beat 20 of packet 1, then enable in the same slot
    wait_beat(3, PACKET_BEATS + 21);
    disable_channel(3, 1'b1);
    enable_channel(3, 0, 1);
    send_stray(3, 0, 2);

    // A 48th beat ends the packet before. Then the stream of channel 8 stops at beat 20 of the
    // next packet and goes on at its rate later. The slot pads that packet, discards beats 20
    // to 46 and sends one null packet meanwhile.
    packet = u_sender.next_beat[8] / PACKET_BEATS + 1;
    send_stray(8, packet * PACKET_BEATS, 1);
    u_sender.hold_at[8] = packet * PACKET_BEATS + 20;
    while (!u_sender.held[8]) begin
      @(negedge clk);
    end
    u_checker.stop_compare(8);
    repeat (1500) @(negedge clk);
    u_sender.resume(8, 1'b1);
    wait_beat(8, (packet + 2) * PACKET_BEATS + 10);
    check_slot_counters(8, 1, 1, PACKET_BEATS - 20 + 1);
    read_slot(8, SLOT_NULL, value);
    if (value != 1) begin
      fail($sformatf("ch 8 NULL_COUNT %0d, expected 1", value));
    end

    wait_samples(3, SHORT_SAMPLES);
    check_slot_counters(3, 0, 0, expect_discards[3]);
    disable_channel(8, 1'b1);
    enable_channel(8, 2, 2);
    wait_samples(8, SHORT_SAMPLES);
    check_clean(1'b1);
  endtask

  // Channel 5 moves from group 1 slot 2 to group 3 slot 0 and channel 9 takes its slot
  task automatic run_review_remap();
    bit refused;
    int refusals;
    start_channel(0, 0, 0, workload_settings(0));
    start_channel(5, 1, 2, workload_settings(5));
    start_channel(11, 3, 3, workload_settings(11));
    write_settings(9, workload_settings(9));

    // A 48th beat after the first packet of channel 0
    send_stray(0, PACKET_BEATS, 1);
    wait_samples(5, SHORT_SAMPLES / 2);

    // Refused writes leave every register as it was
    apb_write_refused(ch_map_addr(9), map_value(1, 2, 1'b1));
    read_check(ch_map_addr(9), 0);
    apb_write_refused(ch_map_addr(5), map_value(3, 0, 1'b1));
    read_check(ch_map_addr(5), map_value(1, 2, 1'b1));
    apb_write(ch_map_addr(5), map_value(1, 2, 1'b1));
    apb_write_refused(ch_step_addr(5), 32'h1234_5678);
    read_check(ch_step_addr(5), STEP_MAX);
    apb_write_refused(ch_mode_addr(5), 32'h12);
    read_check(ch_mode_addr(5), 32'h4);
    apb_write_refused(ch_step_addr(9), STEP_MAX + 1);
    apb_write_refused(ch_step_addr(9), 32'hFFFF_FFFF);
    read_check(ch_step_addr(9), STEP_MAX);
    for (int order = 5; order < 8; order++) begin
      apb_write_refused(ch_mode_addr(9), 32'(order));
    end
    read_check(ch_mode_addr(9), 32'h4);
    apb_write_refused(ADDR_ID, 32'h0);
    read_check(ADDR_ID, ID_VALUE);
    apb_write_refused(ADDR_BAD_CHAN, 32'h0);
    apb_write_refused(ch_status_addr(5), 32'h0);
    apb_write_refused(ch_drop_addr(5), 32'h0);
    apb_write_refused(ch_over_addr(5), 32'h0);
    apb_write_refused(slot_addr(1, 2, SLOT_CTRL), 32'h0);
    apb_write_refused(slot_addr(1, 2, SLOT_STEP), 32'h0);
    read_check(slot_addr(1, 2, SLOT_STEP), STEP_MAX);
    read_check(slot_addr(1, 2, SLOT_CHANNEL), 5);
    foreach (unmapped_addresses[n]) begin
      apb_write_refused(unmapped_addresses[n], 32'hFFFF_FFFF);
      read_check(unmapped_addresses[n], 0);
    end

    // A disabled channel keeps group and slot
    apb_write(ch_map_addr(9), map_value(3, 1, 1'b0));
    read_check(ch_map_addr(9), map_value(3, 1, 1'b0));

    // Remap under traffic, as fast as the rules allow
    disable_channel(5, 1'b0);
    refusals = 0;
    refused = 1'b1;
    for (int n = 0; n < 50 && refused; n++) begin
      try_enable(5, 3, 0, refused);
      refusals += int'(refused);
    end
    if (refused) begin
      fail("ch 5 never enabled in 3.0");
    end
    note($sformatf("ch 5 refused %0d times before it was idle", refusals));
    enable_channel(9, 1, 2);
    send_stray(9, 0, 1);
    read_check(slot_addr(1, 2, SLOT_CHANNEL), 9);
    read_check(slot_addr(3, 0, SLOT_CHANNEL), 5);

    wait_samples(5, SHORT_SAMPLES);
    wait_samples(9, SHORT_SAMPLES);
    wait_samples(0, SHORT_SAMPLES);
    wait_samples(11, SHORT_SAMPLES);
    check_clean(1'b1);
  endtask

  // Settings of a disabled channel never reach the slot that it left
  task automatic run_settings_isolation();
    settings_t other;
    other = mixed_settings(5);
    start_channel(3, 0, 1, mixed_settings(3));
    wait_samples(3, SHORT_SAMPLES);
    disable_channel(3, 1'b1);

    start_channel(5, 0, 1, other);
    wait_samples(5, SHORT_SAMPLES / 4);
    write_settings(3, workload_settings(3));
    read_check(ch_step_addr(3), STEP_MAX);
    read_check(ch_mode_addr(3), 32'h4);
    read_check(slot_addr(0, 1, SLOT_MODE), mode_value(other));
    read_check(slot_addr(0, 1, SLOT_STEP), other.step);
    read_check(slot_addr(0, 1, SLOT_CHANNEL), 5);

    enable_channel(3, 2, 0);
    read_check(slot_addr(2, 0, SLOT_MODE), 32'h4);
    read_check(slot_addr(2, 0, SLOT_STEP), STEP_MAX);
    read_check(slot_addr(2, 0, SLOT_CHANNEL), 3);
    wait_samples(5, SHORT_SAMPLES);
    wait_samples(3, SHORT_SAMPLES);
    check_clean(1'b0);
  endtask

  // Channel 2 is disabled at beat 20 while its sender still holds credits
  task automatic run_disable_drop();
    int sent_start;
    int sent_end;
    int sent_final;
    int held;
    logic [31:0] value;
    start_channel(2, 0, 2, workload_settings(2));
    start_channel(10, 1, 0, workload_settings(10));
    write_settings(7, workload_settings(7));

    wait_beat(2, 2 * PACKET_BEATS + 21);
    held = u_sender.credits[2];
    disable_begin(2);
    sent_start = u_sender.beats_sent[2];
    apb_write(ch_map_addr(2), map_value(0, 2, 1'b0));
    sent_end = u_sender.beats_sent[2];
    disable_end(2);
    if (held == 0) begin
      note("sender of ch 2 held no credit at the disable");
    end

    wait_idle_channel(2);
    enable_channel(7, 0, 2);

    while (u_sender.credits[2] != 0) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    sent_final = u_sender.beats_sent[2];
    apb_read(ch_drop_addr(2), value);
    if (value < sent_final - sent_end || value > sent_final - sent_start) begin
      fail($sformatf("ch 2 CH_DROP %0d after %0d to %0d late beats", value, sent_final - sent_end,
                     sent_final - sent_start));
    end
    check_credits(2);

    wait_samples(7, SHORT_SAMPLES);
    wait_samples(10, SHORT_SAMPLES);
    check_clean(1'b1);
  endtask

  // Beat 2 of packet 2 comes late, the slot pads and recovers
  task automatic run_late_beat();
    logic [31:0] pad;
    logic [31:0] nulls;
    logic [31:0] discards;
    logic [31:0] value;
    start_channel(6, 2, 1, workload_settings(6));
    start_channel(1, 0, 0, workload_settings(1));
    start_channel(4, 2, 0, workload_settings(4));

    u_sender.hold_at[6] = 2 * PACKET_BEATS + 2;
    while (!u_sender.held[6]) begin
      @(negedge clk);
    end
    u_checker.stop_compare(6);
    repeat (1000) @(negedge clk);
    u_sender.resume(6, 1'b0);

    wait_beat(6, 4 * PACKET_BEATS);
    check_slot_counters(6, 1, 1, PACKET_BEATS - 2);
    if (u_sender.backlog(6) > 1) begin
      fail($sformatf("sender of ch 6 is %0d beats behind", u_sender.backlog(6)));
    end

    // Nothing more happens a packet later
    read_slot(6, SLOT_NULL, nulls);
    wait_beat(6, 5 * PACKET_BEATS);
    check_slot_counters(6, 1, int'(nulls), PACKET_BEATS - 2);
    read_slot(6, SLOT_NULL, value);
    if (value != nulls) begin
      fail("ch 6 inserts more null packets");
    end
    if (u_sender.backlog(6) > 1) begin
      fail($sformatf("sender of ch 6 is %0d beats behind", u_sender.backlog(6)));
    end
    read_slot(6, SLOT_STATUS, value);
    if (value[3]) begin
      fail("ch 6 late");
    end

    // Gaps at packet starts
    starve_at_boundary(1);
    starve_at_boundary(4);

    disable_channel(6, 1'b1);
    disable_channel(4, 1'b1);
    disable_channel(1, 1'b1);
    enable_channel(6, 2, 1);
    enable_channel(1, 0, 0);
    wait_samples(6, SHORT_SAMPLES);
    wait_samples(1, SHORT_SAMPLES);
    check_clean(1'b1);
  endtask

  // rst_n asserts up to the given pclk cycle of the access phase, while the access waits for
  // the core. The access ends with an error, and so may the first one after the release.
  task automatic reset_pending_access(bit write, logic [11:0] address, logic [31:0] data,
                                      int latest);
    apb_result_e result;
    logic [31:0] value;
    logic [31:0] unused;
    fork
      begin
        u_apb.access(write, address, data, unused, result);
        check_result(write ? "write at rst_n" : "read at rst_n", address, result, 1'b1);
      end
      begin
        while (!(psel && penable)) begin
          @(posedge pclk);
        end
        repeat ($urandom_range(latest, 0)) @(posedge pclk);
        core_reset(RST_MIN_CLK);
      end
    join

    u_apb.idle_max = 0;
    u_apb.access(1'b0, address, '0, value, result);
    u_apb.idle_max = 2;
    if (result == APB_OK && value != 0) begin
      fail($sformatf("read %03h after rst_n: %08h", address, value));
    end else if (result != APB_OK && result != APB_ERROR) begin
      check_result("read after rst_n", address, result, 1'b0);
    end
    wait_core_ready();
    check_after_core_reset();
  endtask

  // rst_n alone in mid-traffic, with accesses before, during and just after it
  task automatic run_reset_core();
    realtime reset_start;
    apb_result_e result;
    logic [31:0] value;
    logic [31:0] unused;
    int enable_cycles;
    start_channel(1, 0, 1, workload_settings(1));
    start_channel(6, 2, 0, workload_settings(6));
    start_channel(10, 3, 2, mixed_settings(10));
    wait_samples(1, SHORT_SAMPLES / 2);

    // An access that waits for the core when the reset comes ends with an error
    fork
      begin
        u_apb.access(1'b1, ch_step_addr(0), 32'h1111_1111, unused, result);
        check_result("write", ch_step_addr(0), result, 1'b1);
      end
      begin
        while (!(psel && penable)) begin
          @(posedge pclk);
        end
        #(real'($urandom_range(9000, 0)) / 1000.0);
        rst_n = 1'b0;
        reset_start = $realtime;
      end
    join

    // Accesses during the reset
    u_apb.access(1'b1, ch_map_addr(2), map_value(0, 3, 1'b1), unused, result);
    check_result("write in reset", ch_map_addr(2), result, 1'b1);
    u_apb.access(1'b0, ADDR_ID, '0, unused, result);
    check_result("read in reset", ADDR_ID, result, 1'b1);
    if ($realtime - reset_start > (RST_MIN_CLK + 8) * clk_period) begin
      note("reset longer than planned");
    end
    while ($realtime - reset_start < (RST_MIN_CLK + 8) * clk_period) begin
      #1.0;
    end
    rst_n = 1'b1;

    // First access right after the release
    u_apb.idle_max = 0;
    u_apb.access(1'b1, ch_step_addr(0), 32'h2222_2222, unused, result);
    u_apb.idle_max = 2;
    if (result != APB_OK && result != APB_ERROR) begin
      check_result("write after reset", ch_step_addr(0), result, 1'b0);
    end
    wait_core_ready();
    read_check(ch_step_addr(0), result == APB_OK ? 32'h2222_2222 : 32'h0);
    apb_write(ch_step_addr(0), 32'h0);

    check_after_core_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      if (u_sender.credits[c] != 0) begin
        fail($sformatf("sender of ch %0d got credits after the reset", c));
      end
    end

    start_channel(1, 1, 3, workload_settings(1));
    start_channel(6, 0, 1, workload_settings(6));
    start_channel(10, 2, 0, mixed_settings(10));
    enable_cycles = u_apb.last_cycles + 1;
    wait_samples(1, SHORT_SAMPLES);
    wait_samples(6, SHORT_SAMPLES);
    wait_samples(10, SHORT_SAMPLES);
    check_clean(1'b0);

    // An enable, then a slot read, still waiting for the core at the reset
    write_settings(2, workload_settings(2));
    reset_pending_access(1'b1, ch_map_addr(2), map_value(3, 3, 1'b1), enable_cycles / 3);
    reset_pending_access(1'b0, slot_addr(3, 3, SLOT_MODE), '0, 0);
    start_channel(2, 3, 3, workload_settings(2));
    wait_samples(2, SHORT_SAMPLES / 2);
    check_clean(1'b0);
  endtask

  // presetn alone in mid-traffic: channels run on, registers keep their values
  task automatic run_reset_apb();
    apb_result_e result;
    logic [31:0] value;
    settings_t quiet;
    quiet = mixed_settings(4);
    start_channel(0, 0, 0, workload_settings(0));
    start_channel(7, 1, 1, mixed_settings(7));
    start_channel(11, 3, 3, workload_settings(11));
    write_settings(4, quiet);
    wait_samples(0, SHORT_SAMPLES / 2);

    @(posedge pclk);
    #4.1;
    apb_reset(PRESET_MIN_PCLK + 2);

    // First access right after the release
    u_apb.idle_max = 0;
    u_apb.access(1'b0, ADDR_ID, '0, value, result);
    u_apb.idle_max = 2;
    check_result("read after presetn", ADDR_ID, result, 1'b0);
    if (value != ID_VALUE) begin
      fail($sformatf("ID %08h after presetn", value));
    end
    read_check(ch_step_addr(4), quiet.step);
    read_check(ch_mode_addr(4), mode_value(quiet));
    read_check(ch_map_addr(7), map_value(1, 1, 1'b1));

    wait_samples(0, SHORT_SAMPLES);
    wait_samples(7, SHORT_SAMPLES);
    wait_samples(11, SHORT_SAMPLES);
    check_clean(1'b0);
  endtask

  // Random traffic and register state, on channels and slots that are free
  task automatic random_start(int channels);
    int slots [$];
    int chosen [$];
    for (int n = 0; n < GROUPS * SLOTS; n++) begin
      if (u_checker.owner[n / SLOTS][n % SLOTS] < 0) begin
        slots.push_back(n);
      end
    end
    slots.shuffle();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!enabled[c]) begin
        chosen.push_back(c);
      end
    end
    chosen.shuffle();
    for (int n = 0; n < chosen.size(); n++) begin
      int c;
      c = chosen[n];
      if (n < channels) begin
        start_channel(c, slots[n] / SLOTS, slots[n] % SLOTS,
                      $urandom_range(1, 0) != 0 ? mixed_settings(c) : workload_settings(c));
      end else begin
        apb_write(ch_map_addr(c), map_value(int'($urandom_range(3, 0)), int'($urandom_range(3, 0)), 1'b0));
        write_settings(c, make_settings(16 << $urandom_range(4, 0), 1'($urandom),
                                        32'($urandom_range(32'h7FFF_FFFF, 0))));
        u_sender.inject(c, 1'($urandom), 32'($urandom));
      end
    end
    u_sender.inject(int'($urandom_range(15, 12)), 1'b1, 32'($urandom));
    repeat ($urandom_range(4000, 1500)) @(negedge clk);
  endtask

  // Both resets at their minimum length, alone and together, from a random start
  task automatic run_reset_min();
    apb_result_e result;
    logic [31:0] value;
    logic [31:0] unused;
    int running [$];

    // rst_n alone, with an access that may be waiting for the core
    random_start(5);
    fork
      begin
        u_apb.access(1'b0, ch_status_addr(0), '0, unused, result);
      end
      core_reset(RST_MIN_CLK);
    join
    u_apb.idle_max = 0;
    wait_core_ready();
    u_apb.idle_max = 2;
    check_after_core_reset();
    start_channel(2, 1, 1, workload_settings(2));
    start_channel(9, 2, 3, mixed_settings(9));
    wait_samples(2, SHORT_SAMPLES / 2);

    // presetn alone in mid-traffic, then an access at once
    repeat ($urandom_range(200, 0)) @(negedge clk);
    fork
      begin
        u_apb.access(1'b1, ch_step_addr(3), 32'h0ABC_DEF0, unused, result);
      end
      begin
        #(real'($urandom_range(200, 20)));
        apb_reset(PRESET_MIN_PCLK);
      end
    join
    u_apb.idle_max = 0;
    u_apb.access(1'b0, ch_step_addr(3), '0, value, result);
    u_apb.idle_max = 2;
    check_result("read after presetn", ch_step_addr(3), result, 1'b0);
    if (value != 0 && value != 32'h0ABC_DEF0) begin
      fail($sformatf("CH_STEP 3 %08h after presetn", value));
    end
    wait_samples(2, SHORT_SAMPLES);
    wait_samples(9, SHORT_SAMPLES);
    check_clean(1'b0);

    // Both together, presetn released first and then rst_n first
    for (int order = 0; order < 2; order++) begin
      random_start(4);
      fork
        core_reset(RST_MIN_CLK);
        begin
          if (order == 1) begin
            #(RST_MIN_CLK * clk_period);
          end
          apb_reset(PRESET_MIN_PCLK);
        end
      join
      u_apb.idle_max = 0;
      wait_core_ready();
      u_apb.idle_max = 2;
      check_after_core_reset();
      start_channel(order == 0 ? 4 : 8, order == 0 ? 3 : 0, 2,
                    order == 0 ? mixed_settings(4) : mixed_settings(8));
      start_channel(11, order == 0 ? 2 : 1, 0, workload_settings(11));
      wait_samples(order == 0 ? 4 : 8, SHORT_SAMPLES / 2);
      wait_samples(11, SHORT_SAMPLES / 2);
      check_clean(1'b0);
    end
  endtask

  // presetn in cycle k of the access that has just started: -1 is the setup phase
  task automatic reset_in_access(int k);
    @(posedge psel);
    repeat (k + 1) @(posedge pclk);
    #2.0;
    apb_reset(PRESET_MIN_PCLK);
  endtask

  // presetn in each pclk cycle of a transfer in turn
  task automatic run_reset_xfer();
    apb_result_e result;
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int length;
    start_channel(6, 2, 2, workload_settings(6));

    apb_write(ch_step_addr(0), 32'h1234_5678);
    length = u_apb.last_cycles + 1;
    old_value = 32'h1234_5678;
    for (int k = -1; k <= length + 1; k++) begin
      new_value = ~old_value;
      fork
        begin
          u_apb.access(1'b1, ch_step_addr(0), new_value, unused, result);
        end
        reset_in_access(k);
      join
      u_apb.idle_max = 0;
      u_apb.access(1'b0, ch_step_addr(0), '0, value, result);
      u_apb.idle_max = 2;
      check_result("read after presetn", ch_step_addr(0), result, 1'b0);
      if (value != old_value && value != new_value) begin
        fail($sformatf("presetn at cycle %0d: CH_STEP %08h, neither %08h nor %08h", k, value,
                       old_value, new_value));
      end
      old_value = ~value;
      apb_write(ch_step_addr(0), old_value);
      read_check(ch_step_addr(0), old_value);
    end

    // The same for an enable, which crosses for longer
    write_settings(3, workload_settings(3));
    for (int k = -1; k <= 40; k += 3) begin
      u_checker.expect_owner(3, 1, 3);
      credit_allowed[3] = 1'b1;
      map_group[3] = 1;
      map_slot[3] = 3;
      fork
        begin
          u_apb.access(1'b1, ch_map_addr(3), map_value(1, 3, 1'b1), unused, result);
        end
        reset_in_access(k);
      join
      apb_read(ch_map_addr(3), value);
      if (value[0]) begin
        if (value != map_value(1, 3, 1'b1)) begin
          fail($sformatf("presetn at cycle %0d: CH_MAP %08h", k, value));
        end
        enabled[3] = 1'b1;
        read_check(slot_addr(1, 3, SLOT_CHANNEL), 3);
        read_check(slot_addr(1, 3, SLOT_STEP), STEP_MAX);
        disable_channel(3, 1'b1);
      end else begin
        u_checker.unclaim(3, 1, 3, -1);
        credit_allowed[3] = 1'b0;
        credit_quiet_from[3] = cycle + 4;
        read_check(ch_status_addr(3), {25'b0, 3'(u_sender.credits[3]), 4'b0010});
      end
    end

    wait_samples(6, SHORT_SAMPLES);
    check_clean(1'b1);
  endtask

  // ---------------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    verbose = $test$plusargs("verbose");
    clear_view();
    load_tables();
    u_sender.load(cases);
    // reset_min starts with both resets at their minimum length
    power_up(test_name == "reset_min");
    case (test_name)
      "workload":           run_workload();
      "mixed":              run_mixed();
      "review_credits":     run_review_credits();
      "review_disable":     run_review_disable();
      "review_remap":       run_review_remap();
      "settings_isolation": run_settings_isolation();
      "disable_drop":       run_disable_drop();
      "late_beat":          run_late_beat();
      "reset_core":         run_reset_core();
      "reset_apb":          run_reset_apb();
      "reset_min":          run_reset_min();
      "reset_xfer":         run_reset_xfer();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
