// Round-trip and ordering test of bank_pool, driven by four partition port models
`timescale 1ns/1ps
module pool_tb;
  import snowbell_pkg::*;

  localparam int ROUND_TRIP = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  // Request registers and input registers of the four partitions
  logic [NUM_GROUPS-1:0]        req_valid = '0;
  logic [NUM_GROUPS-1:0]        req_write = '0;
  logic [NUM_GROUPS-1:0][11:0]  req_addr = '0;
  logic [NUM_GROUPS-1:0][3:0]   req_mask = '0;
  logic [NUM_GROUPS-1:0][31:0]  req_wdata = '0;
  logic [NUM_GROUPS-1:0]        rsp_valid_in = '0;
  logic [NUM_GROUPS-1:0][31:0]  rsp_rdata_in = '0;

  logic [NUM_GROUPS-1:0]        mem_req_credit;
  logic [NUM_GROUPS-1:0]        mem_rsp_valid;
  logic [NUM_GROUPS-1:0][31:0]  mem_rsp_rdata;

  // Per partition: credits, and the reads in flight with the cycle of their request
  int          credits [NUM_GROUPS];
  longint      read_cycle [NUM_GROUPS][$];
  logic [31:0] read_expect [NUM_GROUPS][$];
  int          reads_done [NUM_GROUPS];
  int          latency_min [NUM_GROUPS];
  int          latency_max [NUM_GROUPS];
  int          last_latency [NUM_GROUPS];
  longint      last_read_cycle [NUM_GROUPS];

  initial begin
    forever #4.3475 clk = ~clk;
  end

  bank_pool dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .mem_req_valid  (req_valid),
    .mem_req_write  (req_write),
    .mem_req_addr   (req_addr),
    .mem_req_mask   (req_mask),
    .mem_req_wdata  (req_wdata),
    .mem_req_credit (mem_req_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_rdata  (mem_rsp_rdata)
  );

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  // Input registers and the checks on them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rsp_valid_in <= mem_rsp_valid;
    rsp_rdata_in <= mem_rsp_rdata;
    for (int p = 0; p < NUM_GROUPS; p++) begin
      if (mem_req_credit[p]) begin
        credits[p]++;
        if (credits[p] > POOL_CREDITS) begin
          fail($sformatf("partition %0d holds %0d credits", p, credits[p]));
        end
      end
      if (rsp_valid_in[p]) begin
        if (read_cycle[p].size() == 0) begin
          fail($sformatf("partition %0d: read data with no read outstanding", p));
        end else begin
          longint issued;
          logic [31:0] want;
          int latency;
          issued = read_cycle[p].pop_front();
          want = read_expect[p].pop_front();
          latency = int'(cycle - issued);
          last_latency[p] = latency;
          latency_min[p] = latency < latency_min[p] ? latency : latency_min[p];
          latency_max[p] = latency > latency_max[p] ? latency : latency_max[p];
          reads_done[p]++;
          if (rsp_rdata_in[p] != want) begin
            fail($sformatf("partition %0d: read %08h, expected %08h", p, rsp_rdata_in[p], want));
          end
        end
      end
    end
  end

  // One request from partition p's request register, once it holds a credit. The register
  // loads at a clock edge and its output changes 1 ns later.
  task automatic request(int p, bit write, logic [11:0] addr, logic [3:0] mask, logic [31:0] data,
                         logic [31:0] want);
    while (credits[p] == 0) begin
      @(posedge clk);
      #1.0;
      req_valid[p] = 1'b0;
    end
    credits[p]--;
    if (!write) begin
      last_read_cycle[p] = cycle;
      read_cycle[p].push_back(cycle);
      read_expect[p].push_back(want);
    end
    req_valid[p] = 1'b1;
    req_write[p] = write;
    req_addr[p] = addr;
    req_mask[p] = mask;
    req_wdata[p] = data;
    @(posedge clk);
    #1.0;
    req_valid[p] = 1'b0;
  endtask

  // A lost read ends the wait after 2,000 cycles, so that the cases after it still run
  task automatic drain();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40) begin
      @(posedge clk);
      #1.0;
      quiet++;
      waited++;
      for (int p = 0; p < NUM_GROUPS; p++) begin
        if (read_cycle[p].size() != 0 || credits[p] != POOL_CREDITS) begin
          quiet = 0;
        end
      end
      if (waited > 2000) begin
        fail("requests never complete");
        return;
      end
    end
  endtask

  function automatic logic [31:0] pattern(int p, logic [11:0] addr);
    return {4'(p), 4'hA, 12'(addr), 12'(addr ^ 12'h5C3)};
  endfunction

  function automatic string span(int low, int high);
    return low > high ? "none" : $sformatf("%0d to %0d", low, high);
  endfunction

  function automatic void clear_latency();
    for (int p = 0; p < NUM_GROUPS; p++) begin
      latency_min[p] = 1000;
      latency_max[p] = 0;
    end
  endfunction

  initial begin
    int pairs;
    int opposite;
    int opposite_met;
    int order_reads;
    int waited;
    int arbitration;
    int arbitration_met;
    for (int p = 0; p < NUM_GROUPS; p++) begin
      credits[p] = POOL_CREDITS;
      reads_done[p] = 0;
    end
    opposite_met = 0;
    clear_latency();
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #1.0;

    // Every partition-bank pair alone: write a word, read it back
    pairs = 0;
    for (int p = 0; p < NUM_GROUPS; p++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        logic [11:0] addr;
        int done;
        addr = 12'((bank << 9) | (37 * p + 5 * bank + 3));
        request(p, 1'b1, addr, 4'hF, pattern(p, addr), '0);
        drain();
        clear_latency();
        done = reads_done[p];
        request(p, 1'b0, addr, 4'h0, 32'h0, pattern(p, addr));
        drain();
        if (reads_done[p] != done + 1) begin
          fail($sformatf("partition %0d bank %0d: no read data", p, bank));
        end else if (latency_min[p] != ROUND_TRIP || latency_max[p] != ROUND_TRIP) begin
          fail($sformatf("partition %0d bank %0d: round trip %0d cycles", p, bank, latency_max[p]));
        end else begin
          pairs++;
        end
      end
    end

    // Two partitions reading opposite bank columns in the same cycle, for every ordered pair
    // and every bank of each column. Each partition has its own return path from each column,
    // so both reads must take exactly seven cycles. Side 0 reads the west column (banks 0 to 3),
    // side 1 the east column (banks 4 to 7).
    opposite = 0;
    for (int west = 0; west < NUM_GROUPS; west++) begin
      for (int east = 0; east < NUM_GROUPS; east++) begin
        int group [2];
        int low [2];
        int high [2];
        int met;
        if (west == east) begin
          continue;
        end
        group = '{west, east};
        low = '{1000, 1000};
        high = '{0, 0};
        met = 0;
        for (int west_bank = 0; west_bank < NUM_BANKS / 2; west_bank++) begin
          for (int east_bank = NUM_BANKS / 2; east_bank < NUM_BANKS; east_bank++) begin
            int bank [2];
            logic [11:0] addr [2];
            logic [31:0] data [2];
            int done [2];
            int errors_before;
            bit good;
            bank = '{west_bank, east_bank};

            // Fresh words, so that data from another case cannot match
            for (int side = 0; side < 2; side++) begin
              addr[side] = 12'((bank[side] << 9) | (400 + 8 * group[side] + bank[side]));
              data[side] = pattern(group[side], addr[side]) ^ 32'(opposite);
              request(group[side], 1'b1, addr[side], 4'hF, data[side], '0);
            end
            drain();

            // Both reads from their request registers in one cycle
            clear_latency();
            for (int side = 0; side < 2; side++) begin
              done[side] = reads_done[group[side]];
            end
            errors_before = errors;
            fork
              request(west, 1'b0, addr[0], 4'h0, 32'h0, data[0]);
              request(east, 1'b0, addr[1], 4'h0, 32'h0, data[1]);
            join
            drain();

            good = errors == errors_before;
            if (last_read_cycle[west] != last_read_cycle[east]) begin
              fail($sformatf("groups %0d and %0d: reads issued in cycles %0d and %0d", west, east,
                             last_read_cycle[west], last_read_cycle[east]));
              good = 1'b0;
            end
            for (int side = 0; side < 2; side++) begin
              int p;
              string where;
              p = group[side];
              where = $sformatf("group %0d bank %0d, read in one cycle with group %0d bank %0d", p,
                                bank[side], group[1 - side], bank[1 - side]);
              if (reads_done[p] != done[side] + 1) begin
                fail({where, ": read data missing"});
                read_cycle[p].delete();
                read_expect[p].delete();
                good = 1'b0;
              end else begin
                low[side] = latency_min[p] < low[side] ? latency_min[p] : low[side];
                high[side] = latency_max[p] > high[side] ? latency_max[p] : high[side];
                if (latency_min[p] != ROUND_TRIP || latency_max[p] != ROUND_TRIP) begin
                  fail($sformatf("%s: round trip %0d cycles", where, latency_max[p]));
                  good = 1'b0;
                end
              end
            end
            met += int'(good);
            opposite++;
          end
        end
        opposite_met += met;
        $display("OPPOSITE west group %0d, east group %0d: %0d of 16 bank pairs met, ", west, east,
                 met, "cycles west %s, east %s", span(low[0], high[0]), span(low[1], high[1]));
      end
    end

    // Byte mask, and a read before a write of the same word returns the old data
    for (int p = 0; p < NUM_GROUPS; p++) begin
      logic [11:0] addr;
      logic [31:0] old_data;
      addr = 12'((p << 9) | 100);
      old_data = pattern(p, addr);
      request(p, 1'b1, addr, 4'hF, old_data, '0);
      request(p, 1'b0, addr, 4'h0, 32'h0, old_data);
      request(p, 1'b1, addr, 4'b0101, 32'h1122_3344, '0);
      request(p, 1'b0, addr, 4'h0, 32'h0, {old_data[31:24], 8'h22, old_data[15:8], 8'h44});
    end
    drain();

    // All four partitions on one bank at once, for every bank: each gets its reads in order
    clear_latency();
    order_reads = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int p = 0; p < NUM_GROUPS; p++) begin
        for (int n = 0; n < 6; n++) begin
          logic [11:0] addr;
          addr = 12'((bank << 9) | (64 * p + n));
          request(p, 1'b1, addr, 4'hF, pattern(p, addr) ^ 32'(n), '0);
        end
      end
      drain();
      for (int p = 0; p < NUM_GROUPS; p++) begin
        automatic int q = p;
        fork
          for (int n = 0; n < 6; n++) begin
            logic [11:0] addr;
            addr = 12'((bank << 9) | (64 * q + n));
            request(q, 1'b0, addr, 4'h0, 32'h0, pattern(q, addr) ^ 32'(n));
          end
        join_none
      end
      wait fork;
      drain();
      order_reads += 24;
    end
    waited = 0;
    for (int p = 0; p < NUM_GROUPS; p++) begin
      waited += int'(latency_max[p] > ROUND_TRIP);
    end
    if (waited == 0) begin
      fail("no read waited, so there was no contention");
    end

    // Round robin on every bank: one partition served alone, the bank idle for 0, 1 or 6 cycles,
    // then two to four partitions on it at once. The search starts at the partition after the
    // one served last, however long ago, so the first requester from there reads in the round
    // trip and each next one a cycle later.
    arbitration = 0;
    arbitration_met = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      int idle_cycles [3];
      int met;
      int cases;
      idle_cycles = '{0, 1, 6};
      met = 0;
      cases = 0;
      for (int p = 0; p < NUM_GROUPS; p++) begin
        logic [11:0] addr;
        addr = 12'((bank << 9) | (480 + p));
        request(p, 1'b1, addr, 4'hF, pattern(p, addr), '0);
      end
      drain();

      for (int served = 0; served < NUM_GROUPS; served++) begin
        foreach (idle_cycles[i]) begin
          for (int asking = 0; asking < 2 ** NUM_GROUPS; asking++) begin
            logic [11:0] served_addr;
            int done [NUM_GROUPS];
            int order [$];
            int errors_before;
            string seen;
            string want;
            int rank;
            if ($countones(asking) < 2) begin
              continue;
            end
            for (int p = 0; p < NUM_GROUPS; p++) begin
              done[p] = reads_done[p];
            end
            errors_before = errors;

            served_addr = 12'((bank << 9) | (480 + served));
            request(served, 1'b1, served_addr, 4'hF, pattern(served, served_addr), '0);
            repeat (idle_cycles[i]) begin
              @(posedge clk);
              #1.0;
            end
            for (int p = 0; p < NUM_GROUPS; p++) begin
              if (asking[p]) begin
                automatic int q = p;
                automatic logic [11:0] addr = 12'((bank << 9) | (480 + p));
                fork
                  request(q, 1'b0, addr, 4'h0, 32'h0, pattern(q, addr));
                join_none
              end
            end
            wait fork;
            drain();

            // Served order as seen, sorted by read latency
            order.delete();
            for (int p = 0; p < NUM_GROUPS; p++) begin
              if (asking[p] && reads_done[p] == done[p] + 1) begin
                order.push_back(p);
              end
            end
            order.sort() with (last_latency[item]);
            seen = "";
            foreach (order[k]) begin
              seen = $sformatf("%s %0d (%0d cycles)", seen, order[k], last_latency[order[k]]);
            end

            want = "";
            rank = 0;
            for (int step = 1; step <= NUM_GROUPS; step++) begin
              int p;
              p = (served + step) % NUM_GROUPS;
              if (asking[p]) begin
                want = $sformatf("%s %0d (%0d cycles)", want, p, ROUND_TRIP + rank);
                if (reads_done[p] != done[p] + 1) begin
                  read_cycle[p].delete();
                  read_expect[p].delete();
                end
                rank++;
              end
            end
            if (seen != want) begin
              string asked;
              string unit;
              unit = idle_cycles[i] == 1 ? "cycle" : "cycles";
              asked = "";
              for (int p = 0; p < NUM_GROUPS; p++) begin
                if (asking[p]) begin
                  asked = $sformatf("%s %0d", asked, p);
                end
              end
              fail($sformatf("bank %0d idle %0d %s after group %0d, groups%s at once: ",
                             bank, idle_cycles[i], unit, served, asked,
                             "read order%s, expected%s", seen, want));
            end else if (errors == errors_before) begin
              met++;
            end
            cases++;
          end
        end
      end
      arbitration += cases;
      arbitration_met += met;
      $display("ARBITRATION bank %0d: %0d of %0d cases in round-robin order", bank, met, cases);
    end

    if (errors == 0 && pairs == NUM_GROUPS * NUM_BANKS && opposite_met == opposite
        && arbitration_met == arbitration && arbitration != 0) begin
      $display("POOL PASS: %0d partition-bank pairs at %0d cycles, ", pairs, ROUND_TRIP,
               "%0d opposite-column read pairs at %0d cycles, ", opposite_met, ROUND_TRIP,
               "%0d contended reads in order, ", order_reads,
               "%0d arbitration cases in round-robin order", arbitration_met);
    end else begin
      $display("POOL FAIL: %0d errors, %0d of %0d pairs and ", errors, pairs,
               NUM_GROUPS * NUM_BANKS, "%0d of %0d opposite-column read pairs at %0d cycles, ",
               opposite_met, opposite, ROUND_TRIP,
               "%0d of %0d arbitration cases in round-robin order", arbitration_met, arbitration);
    end
    $finish;
  end

endmodule
