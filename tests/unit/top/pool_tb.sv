// Unit test of bank_pool: seven-cycle round trip for every partition and bank, arbiter order, issue order
// and data under contention
`timescale 1ns / 1ps

module pool_tb;
  import snowbell_pkg::*;

  localparam real PERIOD = 8.695;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  logic [NUM_GROUPS-1:0]        mem_req_valid = '0;
  logic [NUM_GROUPS-1:0]        mem_req_write = '0;
  logic [NUM_GROUPS-1:0][11:0]  mem_req_addr = '0;
  logic [NUM_GROUPS-1:0][3:0]   mem_req_mask = '0;
  logic [NUM_GROUPS-1:0][31:0]  mem_req_wdata = '0;
  logic [NUM_GROUPS-1:0]        mem_req_credit;
  logic [NUM_GROUPS-1:0]        mem_rsp_valid;
  logic [NUM_GROUPS-1:0][31:0]  mem_rsp_rdata;

  bank_pool dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_mask   (mem_req_mask),
    .mem_req_wdata  (mem_req_wdata),
    .mem_req_credit (mem_req_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_rdata  (mem_rsp_rdata)
  );

  typedef struct packed {
    logic         write;
    logic [11:0]  addr;
    logic [3:0]   mask;
    logic [31:0]  data;
  } command_t;

  typedef struct packed {
    int           issued;
    logic [31:0]  data;
  } read_t;

  command_t     commands [NUM_GROUPS][$];
  read_t        reads [NUM_GROUPS][$];
  logic [31:0]  reference [4096];
  int           credits [NUM_GROUPS];
  logic [NUM_GROUPS-1:0] credit_q = '0;
  int           cycle = 0;
  int           errors = 0;
  int           returned = 0;
  int           latency_min = 1000;
  int           latency_max = 0;
  int           exact_latency = 0;
  int           last_latency [NUM_GROUPS];

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] mask);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8*lane +: 8] = mask[lane] ? data[8*lane +: 8] : old[8*lane +: 8];
    end
    return result;
  endfunction

  // Partitions: request registers, credit counters and input registers
  always @(posedge clk) begin
    cycle <= cycle + 1;
    credit_q <= mem_req_credit;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      int available;
      available = credits[group] + int'(credit_q[group]);
      mem_req_valid[group] <= 1'b0;
      if (rst_n && available > 0 && commands[group].size() > 0) begin
        command_t command;
        command = commands[group].pop_front();
        available = available - 1;
        mem_req_valid[group] <= 1'b1;
        mem_req_write[group] <= command.write;
        mem_req_addr[group] <= command.addr;
        mem_req_mask[group] <= command.mask;
        mem_req_wdata[group] <= command.data;
        if (command.write) begin
          reference[command.addr] = merge(reference[command.addr], command.data, command.mask);
        end else begin
          reads[group].push_back('{issued: cycle, data: reference[command.addr]});
        end
      end
      credits[group] = available;

      if (mem_rsp_valid[group]) begin
        read_t expected;
        int latency;
        if (reads[group].size() == 0) begin
          $display("ERROR group %0d: read data with no read outstanding", group);
          errors++;
        end else begin
          expected = reads[group].pop_front();
          latency = cycle - expected.issued;
          last_latency[group] = latency;
          returned++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (mem_rsp_rdata[group] !== expected.data) begin
            $display("ERROR group %0d: read %h, expected %h", group, mem_rsp_rdata[group], expected.data);
            errors++;
          end
          if (exact_latency != 0 && latency != exact_latency) begin
            $display("ERROR group %0d: round trip %0d cycles, expected %0d", group, latency, exact_latency);
            errors++;
          end
        end
      end
    end
  end

  function automatic logic [11:0] word(int bank, int row);
    return 12'(bank * 512 + row);
  endfunction

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 20) begin
      @(posedge clk);
      idle++;
      for (int group = 0; group < NUM_GROUPS; group++) begin
        if (commands[group].size() != 0 || reads[group].size() != 0) idle = 0;
      end
    end
  endtask

  task automatic reset_latency();
    latency_min = 1000;
    latency_max = 0;
    returned = 0;
  endtask

  initial begin
    int seed;
    int count;
    for (int group = 0; group < NUM_GROUPS; group++) credits[group] = POOL_CREDITS;
    for (int index = 0; index < 4096; index++) reference[index] = 'x;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Fill every word the test reads
    for (int group = 0; group < NUM_GROUPS; group++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int row = 0; row < 16; row++) begin
          commands[group].push_back('{write: 1'b1, addr: word(bank, 64 * group + row), mask: 4'hF,
                                      data: $urandom()});
        end
      end
    end
    drain();

    // Round trip for each partition and bank alone
    exact_latency = 7;
    reset_latency();
    for (int group = 0; group < NUM_GROUPS; group++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        commands[group].push_back('{write: 1'b0, addr: word(bank, 64 * group + 3), mask: 4'h0, data: '0});
        drain();
      end
    end
    $display("single reads: %0d returned, round trip %0d to %0d cycles", returned, latency_min, latency_max);
    if (returned != NUM_GROUPS * NUM_BANKS) begin
      $display("ERROR single reads: %0d of %0d returned", returned, NUM_GROUPS * NUM_BANKS);
      errors++;
    end

    // One read a cycle from each partition, each to its own bank in turn
    reset_latency();
    for (int step = 0; step < 64; step++) begin
      for (int group = 0; group < NUM_GROUPS; group++) begin
        commands[group].push_back('{write: 1'b0, addr: word((2 * group + step) % NUM_BANKS, 64 * group + step % 16),
                                    mask: 4'h0, data: '0});
      end
    end
    count = cycle;
    drain();
    $display("streaming reads: %0d returned in %0d cycles, round trip %0d to %0d cycles",
             returned, cycle - count - 20, latency_min, latency_max);
    if (returned != 4 * 64) begin
      $display("ERROR streaming reads: %0d of %0d returned", returned, 4 * 64);
      errors++;
    end

    // The arbiter's search starts after the last partition served, however long ago. Group 2
    // reads alone, then groups 0 and 1 meet: group 0 goes first and group 1 waits one cycle.
    exact_latency = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      commands[2].push_back('{write: 1'b0, addr: word(bank, 128 + 5), mask: 4'h0, data: '0});
      drain();
      for (int group = 0; group < 2; group++) begin
        commands[group].push_back('{write: 1'b0, addr: word(bank, 64 * group + 5), mask: 4'h0,
                                    data: '0});
      end
      drain();
      if (last_latency[0] != 7 || last_latency[1] != 8) begin
        $display("ERROR bank %0d after group 2: group 0 in %0d cycles, group 1 in %0d, expected 7 and 8",
                 bank, last_latency[0], last_latency[1]);
        errors++;
      end
    end

    // Read before write of one word returns the old data
    exact_latency = 0;
    reset_latency();
    commands[1].push_back('{write: 1'b0, addr: word(5, 64 + 7), mask: 4'h0, data: '0});
    commands[1].push_back('{write: 1'b1, addr: word(5, 64 + 7), mask: 4'h5, data: 32'hDEAD_BEEF});
    commands[1].push_back('{write: 1'b0, addr: word(5, 64 + 7), mask: 4'h0, data: '0});
    drain();

    // Random traffic, all partitions on all banks
    reset_latency();
    for (int step = 0; step < 3000; step++) begin
      for (int group = 0; group < NUM_GROUPS; group++) begin
        logic write;
        write = ($urandom() % 3) == 0;
        commands[group].push_back('{write: write,
                                    addr: word($urandom() % NUM_BANKS, 64 * group + $urandom() % 16),
                                    mask: 4'($urandom()), data: $urandom()});
      end
    end
    drain();
    $display("random traffic: %0d reads returned, round trip %0d to %0d cycles",
             returned, latency_min, latency_max);

    // Every credit is back
    for (int group = 0; group < NUM_GROUPS; group++) begin
      if (credits[group] != POOL_CREDITS) begin
        $display("ERROR group %0d: %0d credits after the test", group, credits[group]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
