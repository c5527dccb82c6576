// Forney interleaver (I = 12, M = 17, ETSI EN 300 429 clause 4.5) with its delay lines in the
// slot's pool region. In the first cycle of a slot's window it decides whether the slot takes a
// byte this frame, and the visit then runs down the byte chain. When the coded byte is back, its
// position is read and then written in the pool, and the visit's output takes the next entry of
// the slot's reorder queue, at once for branch 0 and unfilled lines, else when the read returns.
module grp_interleaver
  import snowbell_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [2:0]                  frame_cycle,
  input  logic [NUM_SLOTS-1:0]        slot_enable,
  input  logic [NUM_SLOTS-1:0]        slot_clear,
  input  logic [NUM_SLOTS-1:0][3:0]   slot_channel,

  input  logic [NUM_SLOTS-1:0]        source_ready,
  input  logic [NUM_SLOTS-1:0]        data_phase,
  output logic                        visit_valid,
  output logic [1:0]                  visit_slot,
  output logic                        visit_data,

  input  logic                        coded_valid,
  input  logic [1:0]                  coded_slot,
  input  logic [7:0]                  coded_byte,

  input  logic                        request_space,
  output logic                        request_reserve,
  output logic [1:0]                  request_release,
  output logic                        push_valid,
  output logic                        push_write,
  output logic [1:0]                  push_slot,
  output logic [11:0]                 push_addr,
  output logic [1:0]                  push_lane,
  output logic [1:0]                  push_index,
  output logic [7:0]                  push_byte,

  input  logic                        return_valid,
  input  logic [1:0]                  return_slot,
  input  logic [1:0]                  return_index,
  input  logic [7:0]                  return_byte,

  output logic [NUM_SLOTS-1:0]        head_ready,
  output logic [NUM_SLOTS-1:0][7:0]   head_byte,
  input  logic                        pop_valid,
  input  logic [1:0]                  pop_slot
);

  localparam int BRANCHES = 12;
  localparam int UNIT_DEPTH = 17;
  localparam int QUEUE_DEPTH = 4;

  function automatic int position_bits(input int branch);
    return $clog2(UNIT_DEPTH * branch);
  endfunction

  function automatic logic [10:0] branch_offset(input logic [3:0] branch);
    return 11'((UNIT_DEPTH * int'(branch) * (int'(branch) - 1)) / 2);
  endfunction

  function automatic logic [7:0] last_position(input logic [3:0] branch);
    return 8'(UNIT_DEPTH * int'(branch) - 1);
  endfunction

  // Context of every slot
  logic [NUM_SLOTS-1:0][3:0]                    branch;
  logic [NUM_SLOTS-1:0][BRANCHES-1:0][7:0]      position;
  logic [NUM_SLOTS-1:0][BRANCHES-1:0]           filled;
  logic [NUM_SLOTS-1:0][2:0]                    queue_count;
  logic [NUM_SLOTS-1:0][1:0]                    alloc_pointer;

  // Visit decision
  logic        decide;
  logic [1:0]  decide_slot;
  logic        go;
  logic [3:0]  current_branch;
  logic [BRANCHES-1:0][7:0] current_positions;
  logic [BRANCHES-1:0] current_flags;
  logic [7:0]  current_position;
  logic        current_filled;
  logic        wrap;
  logic [3:0]  next_branch;
  logic [7:0]  next_position;

  assign decide = !frame_cycle[0];
  assign decide_slot = frame_cycle[2:1];
  assign go = decide
           && slot_enable[decide_slot]
           && queue_count[decide_slot] != 3'(QUEUE_DEPTH)
           && request_space
           && (source_ready[decide_slot] || !data_phase[decide_slot]);
  assign request_reserve = go;

  assign current_branch = branch[decide_slot];
  assign current_positions = position[decide_slot];
  assign current_flags = filled[decide_slot];
  assign current_position = current_positions[current_branch];
  assign current_filled = current_flags[current_branch];
  assign wrap = current_position == last_position(current_branch);

  always_comb begin
    if (current_branch == 4'(BRANCHES - 1)) begin
      next_branch = '0;
    end else begin
      next_branch = current_branch + 4'd1;
    end
    if (wrap) begin
      next_position = '0;
    end else begin
      next_position = current_position + 8'd1;
    end
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_context
    logic write;
    logic slot_clk;
    logic [3:0] slot_branch;
    logic [BRANCHES-1:0] slot_filled;

    assign write = go && decide_slot == 2'(s);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write || slot_clear[s]),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_branch <= '0;
        slot_filled <= '0;
      end else if (slot_clear[s]) begin
        slot_branch <= '0;
        slot_filled <= '0;
      end else begin
        slot_branch <= next_branch;
        if (wrap && current_branch != '0) begin
          slot_filled[current_branch] <= 1'b1;
        end
      end
    end

    // Branch positions, each only as wide as its line
    assign position[s][0] = '0;

    for (genvar j = 1; j < BRANCHES; j++) begin : g_branch
      localparam int WIDTH = position_bits(j);
      logic [WIDTH-1:0] slot_position;

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_position <= '0;
        end else if (slot_clear[s]) begin
          slot_position <= '0;
        end else if (current_branch == 4'(j)) begin
          slot_position <= next_position[WIDTH-1:0];
        end
      end

      assign position[s][j] = 8'(slot_position);
    end

    assign branch[s] = slot_branch;
    assign filled[s] = slot_filled;
  end

  // Visit pipeline: decision, byte offset, pool address, then the coded byte
  logic        visit_direct;
  logic        visit_filled;
  logic [3:0]  visit_branch;
  logic [7:0]  visit_position;

  logic        offset_valid;
  logic [1:0]  offset_slot;
  logic        offset_direct;
  logic        offset_filled;
  logic [10:0] offset_byte;
  logic [11:0] offset_base;

  logic        address_valid;
  logic [1:0]  address_slot;
  logic        address_direct;
  logic        address_filled;
  logic [11:0] address_word;
  logic [1:0]  address_lane;

  logic        land_valid;
  logic [1:0]  land_slot;
  logic        land_direct;
  logic        land_filled;
  logic [11:0] land_word;
  logic [1:0]  land_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      offset_valid <= 1'b0;
      address_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      visit_valid <= go;
      offset_valid <= visit_valid;
      address_valid <= offset_valid;
      land_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    visit_slot <= decide_slot;
    visit_data <= data_phase[decide_slot];
    visit_direct <= current_branch == '0;
    visit_filled <= current_filled;
    visit_branch <= current_branch;
    visit_position <= current_position;

    offset_slot <= visit_slot;
    offset_direct <= visit_direct;
    offset_filled <= visit_filled;
    offset_byte <= branch_offset(visit_branch) + 11'(visit_position);
    offset_base <= 12'(REGION_WORDS) * 12'(slot_channel[visit_slot]);

    address_slot <= offset_slot;
    address_direct <= offset_direct;
    address_filled <= offset_filled;
    address_word <= offset_base + 12'(offset_byte[10:2]);
    address_lane <= offset_byte[1:0];

    land_slot <= address_slot;
    land_direct <= address_direct;
    land_filled <= address_filled;
    land_word <= address_word;
    land_lane <= address_lane;
  end

  // Landing of the coded byte: queue entry, read request, and the write one cycle later
  logic        alive;
  logic        allocate;
  logic        read_push;
  logic        write_plan;
  logic [7:0]  allocate_byte;
  logic        allocate_ready;
  logic [1:0]  allocate_index;

  logic        write_valid;
  logic [1:0]  write_slot;
  logic [11:0] write_word;
  logic [1:0]  write_lane;
  logic [7:0]  write_byte;

  assign alive = land_valid && coded_valid && slot_enable[land_slot];
  assign allocate = alive;
  assign read_push = alive && !land_direct && land_filled;
  assign write_plan = alive && !land_direct;
  assign allocate_byte = land_direct ? coded_byte : 8'h00;
  assign allocate_ready = land_direct || !land_filled;
  assign allocate_index = alloc_pointer[land_slot];

  // The byte chain runs in step with the visit pipeline
  always_ff @(posedge clk) begin
    if (rst_n && land_valid && coded_valid) begin
      assert (coded_slot == land_slot);
    end
  end

  always_comb begin
    request_release = '0;
    if (land_valid) begin
      request_release = 2'd2 - 2'(read_push) - 2'(write_plan);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_plan;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= land_slot;
    write_word <= land_word;
    write_lane <= land_lane;
    write_byte <= coded_byte;
  end

  // Reads land in even cycles and writes follow in odd ones, so the two never meet
  always_comb begin
    push_valid = read_push || write_valid;
    push_write = write_valid;
    if (write_valid) begin
      push_slot = write_slot;
      push_addr = write_word;
      push_lane = write_lane;
      push_byte = write_byte;
    end else begin
      push_slot = land_slot;
      push_addr = land_word;
      push_lane = land_lane;
      push_byte = coded_byte;
    end
    push_index = allocate_index;
  end

  // Reorder queue of every slot
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_queue
    logic allocate_here;
    logic return_here;
    logic pop_here;
    logic slot_clk;
    logic [QUEUE_DEPTH-1:0][7:0] entry_byte;
    logic [QUEUE_DEPTH-1:0] entry_ready;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;

    assign allocate_here = allocate && land_slot == 2'(s);
    assign return_here = return_valid && return_slot == 2'(s);
    assign pop_here = pop_valid && pop_slot == 2'(s);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate_here || return_here || pop_here || slot_clear[s]),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (allocate_here && write_pointer == 2'(e)) begin
          entry_byte[e] <= allocate_byte;
        end else if (return_here && return_index == 2'(e)) begin
          entry_byte[e] <= return_byte;
        end
      end
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_ready <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else if (slot_clear[s]) begin
        entry_ready <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          if (allocate_here && write_pointer == 2'(e)) begin
            entry_ready[e] <= allocate_ready;
          end else if (return_here && return_index == 2'(e)) begin
            entry_ready[e] <= 1'b1;
          end else if (pop_here && read_pointer == 2'(e)) begin
            entry_ready[e] <= 1'b0;
          end
        end
        if (allocate_here) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (pop_here) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count <= count + 3'(allocate_here) - 3'(pop_here);
      end
    end

    assign queue_count[s] = count;
    assign alloc_pointer[s] = write_pointer;
    assign head_ready[s] = entry_ready[read_pointer];
    assign head_byte[s] = entry_byte[read_pointer];
  end

endmodule
