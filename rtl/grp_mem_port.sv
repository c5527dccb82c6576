// Pool port of the partition. Interleaver requests wait in an 8-entry queue and leave through the
// request register, one per cycle, while a landing FIFO credit is held. Each read leaves a tag
// (slot, queue entry, lane) in the return queue, and since the pool answers in issue order the
// oldest tag names the owner of every returning word. A disabled slot's queued requests are
// dropped at the head of the queue instead of being sent.
module grp_mem_port
  import snowbell_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NUM_SLOTS-1:0]  slot_enable,

  output logic                  request_space,
  input  logic                  request_reserve,
  input  logic [1:0]            request_release,
  input  logic                  push_valid,
  input  logic                  push_write,
  input  logic [1:0]            push_slot,
  input  logic [11:0]           push_addr,
  input  logic [1:0]            push_lane,
  input  logic [1:0]            push_index,
  input  logic [7:0]            push_byte,

  output logic                  mem_req_valid,
  output logic                  mem_req_write,
  output logic [11:0]           mem_req_addr,
  output logic [3:0]            mem_req_mask,
  output logic [31:0]           mem_req_wdata,
  input  logic                  mem_req_credit,
  input  logic                  mem_rsp_valid,
  input  logic [31:0]           mem_rsp_rdata,

  output logic                  return_valid,
  output logic [1:0]            return_slot,
  output logic [1:0]            return_index,
  output logic [7:0]            return_byte,

  output logic [NUM_SLOTS-1:0]  pool_busy
);

  localparam int QUEUE_DEPTH = 8;
  localparam int TAG_DEPTH = 16;

  // Request queue entry: {write, slot, address, lane, queue index, byte}
  typedef struct packed {
    logic        write;
    logic [1:0]  slot;
    logic [11:0] addr;
    logic [1:0]  lane;
    logic [1:0]  index;
    logic [7:0]  data;
  } request_t;

  // Return tag: {slot, queue index, lane}
  typedef struct packed {
    logic [1:0] slot;
    logic [1:0] index;
    logic [1:0] lane;
  } tag_t;

  // Request queue
  request_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0]     queue_valid;
  logic [2:0]                 queue_write;
  logic [2:0]                 queue_read;
  logic [3:0]                 reserved;
  request_t                   head;
  logic                       head_valid;
  logic                       head_live;
  logic                       issue;
  logic                       drop;
  logic                       pop;
  logic [2:0]                 credits;

  assign head = queue[queue_read];
  assign head_valid = queue_valid[queue_read];
  assign head_live = slot_enable[head.slot];
  // A credit returning in this cycle can be spent at once, which keeps the credit loop short
  assign issue = head_valid && head_live && (credits != '0 || mem_req_credit);
  assign drop = head_valid && !head_live;
  assign pop = issue || drop;

  // Each visit reserves two entries when it is decided and gives back those it does not use
  assign request_space = reserved <= 4'(QUEUE_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue[queue_write] <= {push_write, push_slot, push_addr, push_lane, push_index, push_byte};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_write <= '0;
      queue_read <= '0;
      reserved <= '0;
      credits <= 3'(POOL_CREDITS);
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (push_valid && queue_write == 3'(e)) begin
          queue_valid[e] <= 1'b1;
        end else if (pop && queue_read == 3'(e)) begin
          queue_valid[e] <= 1'b0;
        end
      end
      if (push_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
      reserved <= reserved + (request_reserve ? 4'd2 : 4'd0) - 4'(request_release) - 4'(pop);
      credits <= credits - 3'(issue) + 3'(mem_req_credit);
    end
  end

  // The reservations keep the queue from overflowing, and the pool never returns more credits
  // than it was given
  always_ff @(posedge clk) begin
    if (rst_n && push_valid) begin
      assert (!queue_valid[queue_write] || pop && queue_read == queue_write);
    end
    if (rst_n) begin
      assert (credits <= 3'(POOL_CREDITS));
    end
  end

  // Request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
      mem_req_addr <= '0;
      mem_req_mask <= '0;
      mem_req_wdata <= '0;
    end else begin
      mem_req_valid <= issue;
      if (issue) begin
        mem_req_write <= head.write;
        mem_req_addr <= head.addr;
        mem_req_mask <= head.write ? 4'(1 << head.lane) : 4'd0;
        mem_req_wdata <= {4{head.data}};
      end else begin
        mem_req_write <= 1'b0;
        mem_req_addr <= '0;
        mem_req_mask <= '0;
        mem_req_wdata <= '0;
      end
    end
  end

  // Return tags, in issue order
  tag_t [TAG_DEPTH-1:0] tags;
  // One pointer bit more than the index, so that a full queue differs from an empty one
  logic [4:0]           tag_write;
  logic [4:0]           tag_read;
  logic                 tag_push;
  tag_t                 tag_head;

  assign tag_push = issue && !head.write;
  assign tag_head = tags[tag_read[3:0]];

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tags[tag_write[3:0]] <= {head.slot, head.index, head.lane};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
    end else begin
      if (tag_push) begin
        tag_write <= tag_write + 5'd1;
      end
      if (mem_rsp_valid) begin
        tag_read <= tag_read + 5'd1;
      end
    end
  end

  // Each read holds a reorder queue entry until it returns, so at most 16 are open
  always_ff @(posedge clk) begin
    if (rst_n && tag_push) begin
      assert (tag_write - tag_read != 5'(TAG_DEPTH));
    end
  end

  // Return register towards the reorder queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= mem_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_slot <= tag_head.slot;
    return_index <= tag_head.index;
    case (tag_head.lane)
      2'd0:    return_byte <= mem_rsp_rdata[7:0];
      2'd1:    return_byte <= mem_rsp_rdata[15:8];
      2'd2:    return_byte <= mem_rsp_rdata[23:16];
      default: return_byte <= mem_rsp_rdata[31:24];
    endcase
  end

  // Pool traffic still open for each slot: queued requests and reads not yet returned
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic [4:0] outstanding;
    logic       read_issue;
    logic       read_return;
    logic [QUEUE_DEPTH-1:0] queued;

    assign read_issue = tag_push && head.slot == 2'(s);
    assign read_return = return_valid && return_slot == 2'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + 5'(read_issue) - 5'(read_return);
      end
    end

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      assign queued[e] = queue_valid[e] && queue[e].slot == 2'(s);
    end

    assign pool_busy[s] = outstanding != '0 || queued != '0;
  end

endmodule
