// Snowbell-QAM top level: four channel-group partitions, the bank pool and the top units.
// The core reset is synchronised at the clock root and reaches every unit and partition through a
// reset pipeline of fixed depth. A free-running frame counter marks frame cycle 0 for groups 0
// and 1, and one cycle later for groups 2 and 3, so that the two pairs share the egress lanes.
module snowbell
  import snowbell_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ts_valid,
  input  logic [3:0]   ts_chan,
  input  logic         ts_sop,
  input  logic [31:0]  ts_data,
  output logic [11:0]  ts_credit,

  output logic [57:0]  tx_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Core reset: synchroniser at the clock root, then a pipeline of four stages
  logic                   core_root_rst_n;
  logic [2:0]             reset_pipe;
  logic [NUM_GROUPS-1:0]  group_reset;
  logic                   pool_reset;
  logic                   ingress_reset;
  logic                   credit_reset;
  logic                   egress_reset;
  logic                   control_reset;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_root_rst_n)
  );

  always_ff @(posedge clk or negedge core_root_rst_n) begin
    if (!core_root_rst_n) begin
      reset_pipe <= '0;
      group_reset <= '0;
      pool_reset <= 1'b0;
      ingress_reset <= 1'b0;
      credit_reset <= 1'b0;
      egress_reset <= 1'b0;
      control_reset <= 1'b0;
    end else begin
      reset_pipe <= {reset_pipe[1:0], 1'b1};
      group_reset <= {NUM_GROUPS{reset_pipe[2]}};
      pool_reset <= reset_pipe[2];
      ingress_reset <= reset_pipe[2];
      credit_reset <= reset_pipe[2];
      egress_reset <= reset_pipe[2];
      control_reset <= reset_pipe[2];
    end
  end

  // test_mode holds every reset inactive, because the pipeline registers shift in scan
  logic [NUM_GROUPS-1:0]  group_rst_n;
  logic                   pool_rst_n;
  logic                   ingress_rst_n;
  logic                   credit_rst_n;
  logic                   egress_rst_n;
  logic                   control_rst_n;

  assign group_rst_n = group_reset | {NUM_GROUPS{test_mode}};
  assign pool_rst_n = pool_reset | test_mode;
  assign ingress_rst_n = ingress_reset | test_mode;
  assign credit_rst_n = credit_reset | test_mode;
  assign egress_rst_n = egress_reset | test_mode;
  assign control_rst_n = control_reset | test_mode;

  // APB reset
  logic  apb_rst_n;

  reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // Frame counter
  logic [2:0]             frame_count;
  logic [NUM_GROUPS-1:0]  frame_sync;

  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      frame_count <= '0;
      frame_sync <= '0;
    end else begin
      frame_count <= frame_count + 3'd1;
      frame_sync[0] <= frame_count == 3'd7;
      frame_sync[1] <= frame_count == 3'd7;
      frame_sync[2] <= frame_count == 3'd0;
      frame_sync[3] <= frame_count == 3'd0;
    end
  end

  // Partition buses
  logic [NUM_GROUPS-1:0]                 in_valid;
  logic                                  in_sop;
  logic [1:0]                            in_slot;
  logic [31:0]                           in_data;
  logic [NUM_GROUPS-1:0][NUM_SLOTS-1:0]  in_credit;
  logic [NUM_GROUPS-1:0]                 out_valid;
  logic [NUM_GROUPS-1:0][1:0]            out_slot;
  logic [NUM_GROUPS-1:0][11:0]           out_i;
  logic [NUM_GROUPS-1:0][11:0]           out_q;
  logic [NUM_GROUPS-1:0]                 mem_req_valid;
  logic [NUM_GROUPS-1:0]                 mem_req_write;
  logic [NUM_GROUPS-1:0][11:0]           mem_req_addr;
  logic [NUM_GROUPS-1:0][3:0]            mem_req_mask;
  logic [NUM_GROUPS-1:0][31:0]           mem_req_wdata;
  logic [NUM_GROUPS-1:0]                 mem_req_credit;
  logic [NUM_GROUPS-1:0]                 mem_rsp_valid;
  logic [NUM_GROUPS-1:0][31:0]           mem_rsp_rdata;
  logic [NUM_GROUPS-1:0]                 cfg_valid;
  logic                                  cfg_write;
  logic [5:0]                            cfg_addr;
  logic [31:0]                           cfg_wdata;
  logic [NUM_GROUPS-1:0]                 cfg_rvalid;
  logic [NUM_GROUPS-1:0][31:0]           cfg_rdata;
  logic [NUM_GROUPS-1:0][7:0]            group_scan_in;
  logic [NUM_GROUPS-1:0][7:0]            group_scan_out;

  // Channel state between the units
  logic [NUM_CHANNELS-1:0]               channel_active;
  logic [NUM_CHANNELS-1:0]               credit_top_up;
  logic [NUM_CHANNELS-1:0][1:0]          map_group;
  logic [NUM_CHANNELS-1:0][1:0]          map_slot;
  logic [NUM_GROUPS*NUM_SLOTS-1:0]       owner_valid;
  logic [NUM_GROUPS*NUM_SLOTS-1:0][3:0]  owner_chan;
  logic [NUM_CHANNELS-1:0]               overrun_clear;
  logic [NUM_CHANNELS-1:0]               overrun;
  logic [15:0]                           bad_chan_count;
  logic [NUM_CHANNELS-1:0][15:0]         drop_count;
  logic [NUM_CHANNELS-1:0][15:0]         over_count;
  logic [NUM_CHANNELS-1:0][2:0]          outstanding;
  logic [NUM_CHANNELS-1:0]               credit_held;
  logic                                  beat_valid;
  logic [3:0]                            beat_chan;

  // Ingress and credits
  top_ingress u_ingress (
    .clk            (clk),
    .rst_n          (ingress_rst_n),
    .ts_data        (ts_data),
    .ts_chan        (ts_chan),
    .ts_sop         (ts_sop),
    .ts_valid       (ts_valid),
    .channel_active (channel_active),
    .map_group      (map_group),
    .map_slot       (map_slot),
    .credit_held    (credit_held),
    .overrun_clear  (overrun_clear),
    .beat_valid     (beat_valid),
    .beat_chan      (beat_chan),
    .in_valid       (in_valid),
    .in_sop         (in_sop),
    .in_slot        (in_slot),
    .in_data        (in_data),
    .overrun        (overrun),
    .bad_chan_count (bad_chan_count),
    .drop_count     (drop_count),
    .over_count     (over_count)
  );

  top_credit u_credit (
    .clk            (clk),
    .rst_n          (credit_rst_n),
    .channel_active (channel_active),
    .credit_top_up  (credit_top_up),
    .owner_valid    (owner_valid),
    .owner_chan     (owner_chan),
    .beat_valid     (beat_valid),
    .beat_chan      (beat_chan),
    .slot_pop       (in_credit),
    .ts_credit      (ts_credit),
    .credit_held    (credit_held),
    .outstanding    (outstanding)
  );

  // Egress
  top_egress u_egress (
    .clk        (clk),
    .rst_n      (egress_rst_n),
    .out_valid  (out_valid),
    .out_slot   (out_slot),
    .out_i      (out_i),
    .out_q      (out_q),
    .owner_chan (owner_chan),
    .tx_data    (tx_data)
  );

  // Pool
  bank_pool u_pool (
    .clk            (clk),
    .rst_n          (pool_rst_n),
    .test_mode      (test_mode),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_mask   (mem_req_mask),
    .mem_req_wdata  (mem_req_wdata),
    .mem_req_credit (mem_req_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_rdata  (mem_rsp_rdata)
  );

  // Registers and the APB port
  logic         request;
  logic         hold_write;
  logic [9:0]   hold_addr;
  logic [31:0]  hold_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic         core_error;
  logic         core_running;

  apb_bridge u_apb (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .request      (request),
    .hold_write   (hold_write),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .core_error   (core_error),
    .core_running (core_running)
  );

  reg_file u_registers (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .request        (request),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_error     (core_error),
    .core_running   (core_running),
    .channel_active (channel_active),
    .credit_top_up  (credit_top_up),
    .map_group      (map_group),
    .map_slot       (map_slot),
    .owner_valid    (owner_valid),
    .owner_chan     (owner_chan),
    .overrun_clear  (overrun_clear),
    .overrun        (overrun),
    .bad_chan_count (bad_chan_count),
    .drop_count     (drop_count),
    .over_count     (over_count),
    .outstanding    (outstanding),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata)
  );

  // Partitions. Scan chain k runs through chain k of groups 0 to 3 in turn.
  chan_group u_group0 (
    .clk            (clk),
    .rst_n          (group_rst_n[0]),
    .frame_sync     (frame_sync[0]),
    .in_valid       (in_valid[0]),
    .in_sop         (in_sop),
    .in_slot        (in_slot),
    .in_data        (in_data),
    .in_credit      (in_credit[0]),
    .out_valid      (out_valid[0]),
    .out_slot       (out_slot[0]),
    .out_i          (out_i[0]),
    .out_q          (out_q[0]),
    .mem_req_valid  (mem_req_valid[0]),
    .mem_req_write  (mem_req_write[0]),
    .mem_req_addr   (mem_req_addr[0]),
    .mem_req_mask   (mem_req_mask[0]),
    .mem_req_wdata  (mem_req_wdata[0]),
    .mem_req_credit (mem_req_credit[0]),
    .mem_rsp_valid  (mem_rsp_valid[0]),
    .mem_rsp_rdata  (mem_rsp_rdata[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (group_scan_in[0]),
    .scan_out       (group_scan_out[0])
  );

  chan_group u_group1 (
    .clk            (clk),
    .rst_n          (group_rst_n[1]),
    .frame_sync     (frame_sync[1]),
    .in_valid       (in_valid[1]),
    .in_sop         (in_sop),
    .in_slot        (in_slot),
    .in_data        (in_data),
    .in_credit      (in_credit[1]),
    .out_valid      (out_valid[1]),
    .out_slot       (out_slot[1]),
    .out_i          (out_i[1]),
    .out_q          (out_q[1]),
    .mem_req_valid  (mem_req_valid[1]),
    .mem_req_write  (mem_req_write[1]),
    .mem_req_addr   (mem_req_addr[1]),
    .mem_req_mask   (mem_req_mask[1]),
    .mem_req_wdata  (mem_req_wdata[1]),
    .mem_req_credit (mem_req_credit[1]),
    .mem_rsp_valid  (mem_rsp_valid[1]),
    .mem_rsp_rdata  (mem_rsp_rdata[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (group_scan_in[1]),
    .scan_out       (group_scan_out[1])
  );

  chan_group u_group2 (
    .clk            (clk),
    .rst_n          (group_rst_n[2]),
    .frame_sync     (frame_sync[2]),
    .in_valid       (in_valid[2]),
    .in_sop         (in_sop),
    .in_slot        (in_slot),
    .in_data        (in_data),
    .in_credit      (in_credit[2]),
    .out_valid      (out_valid[2]),
    .out_slot       (out_slot[2]),
    .out_i          (out_i[2]),
    .out_q          (out_q[2]),
    .mem_req_valid  (mem_req_valid[2]),
    .mem_req_write  (mem_req_write[2]),
    .mem_req_addr   (mem_req_addr[2]),
    .mem_req_mask   (mem_req_mask[2]),
    .mem_req_wdata  (mem_req_wdata[2]),
    .mem_req_credit (mem_req_credit[2]),
    .mem_rsp_valid  (mem_rsp_valid[2]),
    .mem_rsp_rdata  (mem_rsp_rdata[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (group_scan_in[2]),
    .scan_out       (group_scan_out[2])
  );

  chan_group u_group3 (
    .clk            (clk),
    .rst_n          (group_rst_n[3]),
    .frame_sync     (frame_sync[3]),
    .in_valid       (in_valid[3]),
    .in_sop         (in_sop),
    .in_slot        (in_slot),
    .in_data        (in_data),
    .in_credit      (in_credit[3]),
    .out_valid      (out_valid[3]),
    .out_slot       (out_slot[3]),
    .out_i          (out_i[3]),
    .out_q          (out_q[3]),
    .mem_req_valid  (mem_req_valid[3]),
    .mem_req_write  (mem_req_write[3]),
    .mem_req_addr   (mem_req_addr[3]),
    .mem_req_mask   (mem_req_mask[3]),
    .mem_req_wdata  (mem_req_wdata[3]),
    .mem_req_credit (mem_req_credit[3]),
    .mem_rsp_valid  (mem_rsp_valid[3]),
    .mem_rsp_rdata  (mem_rsp_rdata[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (group_scan_in[3]),
    .scan_out       (group_scan_out[3])
  );

  // Scan chains 0 to 7
  // A chain runs through groups 0 to 3 in turn. A lockup latch, open while clk is low, follows
  // each partition, so a bit that leaves one partition on a clock edge can't reach the next one
  // before that partition's own edge, whatever the skew between their trees. The top's own flops are stitched after synthesis between the last latch and
  // scan_out. Chain 8 holds the pclk flops alone and is stitched after synthesis too.
  logic [7:0]  chain_tail;

  assign group_scan_in[0] = scan_in[7:0];

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan
    for (genvar group = 1; group < NUM_GROUPS; group++) begin : g_link
      scan_lockup scan_lockup_link (
        .clk (clk),
        .d   (group_scan_out[group-1][chain]),
        .q   (group_scan_in[group][chain])
      );
    end

    scan_lockup scan_lockup_tail (
      .clk (clk),
      .d   (group_scan_out[NUM_GROUPS-1][chain]),
      .q   (chain_tail[chain])
    );
  end

  logic  unused_scan;

  assign unused_scan = scan_in[8];
  assign scan_out = {1'b0, chain_tail};

endmodule
