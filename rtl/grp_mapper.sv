// QAM mapper, ITU-T J.83 Annex A and C with the mapping of ETSI EN 300 429 clause 4.6. In the
// first cycle of its window a slot cuts an m-bit tuple from its bit buffer, taking one byte from
// the interleaver when the buffer holds fewer than m bits. The second cycle applies the
// differential coding of the two MSBs and finds the first-quadrant point, and a third cycle
// rotates and scales it into the slot's symbol FIFO.
module grp_mapper
  import snowbell_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [2:0]                  frame_cycle,
  input  logic [NUM_SLOTS-1:0]        slot_enable,
  input  logic [NUM_SLOTS-1:0]        slot_clear,
  input  logic [NUM_SLOTS-1:0][2:0]   slot_order,

  input  logic [NUM_SLOTS-1:0]        byte_ready,
  input  logic [NUM_SLOTS-1:0][7:0]   byte_head,
  output logic                        byte_pop,
  output logic [1:0]                  byte_pop_slot,

  output logic [NUM_SLOTS-1:0][1:0]   symbol_count,
  output logic [NUM_SLOTS-1:0][9:0]   symbol_head,
  input  logic                        symbol_pop,
  input  logic [1:0]                  symbol_pop_slot
);

  localparam logic [2:0] WINDOW = 3'd6;
  localparam int SYMBOL_DEPTH = 2;

  // Order codes: 0 to 4 for 16- to 256-QAM, m = code + 4
  localparam logic [2:0] QAM16  = 3'd0;
  localparam logic [2:0] QAM32  = 3'd1;
  localparam logic [2:0] QAM64  = 3'd2;
  localparam logic [2:0] QAM128 = 3'd3;

  function automatic logic [2:0] gray_to_binary3(input logic [2:0] gray);
    logic [2:0] value;
    value[2] = gray[2];
    value[1] = value[2] ^ gray[1];
    value[0] = value[1] ^ gray[0];
    return value;
  endfunction

  logic [NUM_SLOTS-1:0][6:0] buffer;
  logic [NUM_SLOTS-1:0][2:0] buffer_count;
  logic [NUM_SLOTS-1:0]      previous_i;
  logic [NUM_SLOTS-1:0]      previous_q;

  // Window
  logic [2:0] window_cycle;
  logic       cut;
  logic       code;
  logic [1:0] cut_slot;

  assign window_cycle = frame_cycle - WINDOW;
  assign cut = !window_cycle[0];
  assign cut_slot = window_cycle[2:1];

  // Tuple cut
  logic [2:0]  order;
  logic [3:0]  bits;
  logic        need;
  logic        go;
  logic [14:0] joined;
  logic [3:0]  available;
  logic [2:0]  remaining;
  logic [7:0]  tuple;
  logic [6:0]  next_buffer;

  always_comb begin
    order = slot_order[cut_slot];
    if (order > 3'd4) begin
      order = 3'd4;
    end
  end

  assign bits = 4'(order) + 4'd4;
  assign need = 4'(buffer_count[cut_slot]) < bits;
  assign go = cut
           && slot_enable[cut_slot]
           && symbol_count[cut_slot] != 2'(SYMBOL_DEPTH)
           && (!need || byte_ready[cut_slot]);

  always_comb begin
    if (need) begin
      joined = {buffer[cut_slot], byte_head[cut_slot]};
      available = 4'(buffer_count[cut_slot]) + 4'd8;
    end else begin
      joined = {8'd0, buffer[cut_slot]};
      available = 4'(buffer_count[cut_slot]);
    end
    remaining = 3'(available - bits);
    tuple = 8'(joined >> remaining) & 8'((9'd1 << bits) - 9'd1);
    next_buffer = joined[6:0] & 7'((8'd1 << remaining) - 8'd1);
  end

  assign byte_pop = go && need;
  assign byte_pop_slot = cut_slot;

  logic       tuple_valid;
  logic [1:0] tuple_slot;
  logic [2:0] tuple_order;
  logic [7:0] tuple_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tuple_valid <= 1'b0;
    end else begin
      tuple_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    tuple_slot <= cut_slot;
    tuple_order <= order;
    tuple_bits <= tuple;
  end

  // Differential coding and the first-quadrant point
  logic       a_bit;
  logic       b_bit;
  logic [5:0] low;
  logic       last_i;
  logic       last_q;
  logic       next_i;
  logic       next_q;
  logic [3:0] point_x;
  logic [3:0] point_y;
  logic [2:0] level_x;
  logic [2:0] level_y;

  assign code = tuple_valid && slot_enable[tuple_slot];
  assign last_i = previous_i[tuple_slot];
  assign last_q = previous_q[tuple_slot];

  always_comb begin
    case (tuple_order)
      QAM16:   {a_bit, b_bit, low} = {tuple_bits[3:2], 4'd0, tuple_bits[1:0]};
      QAM32:   {a_bit, b_bit, low} = {tuple_bits[4:3], 3'd0, tuple_bits[2:0]};
      QAM64:   {a_bit, b_bit, low} = {tuple_bits[5:4], 2'd0, tuple_bits[3:0]};
      QAM128:  {a_bit, b_bit, low} = {tuple_bits[6:5], 1'd0, tuple_bits[4:0]};
      default: {a_bit, b_bit, low} = tuple_bits;
    endcase

    if (a_bit == b_bit) begin
      next_i = a_bit ^ last_i;
      next_q = b_bit ^ last_q;
    end else begin
      next_i = a_bit ^ last_q;
      next_q = b_bit ^ last_i;
    end
  end

  // Square constellations: the low bits alternate between the axes, the first being the most
  // significant bit of the Q level and the second that of the I level; each level is Gray coded
  always_comb begin
    if (tuple_order == QAM64) begin
      level_x = gray_to_binary3({1'b0, low[2], low[0]});
      level_y = gray_to_binary3({1'b0, low[3], low[1]});
    end else begin
      level_x = gray_to_binary3({low[4], low[2], low[0]});
      level_y = gray_to_binary3({low[5], low[3], low[1]});
    end
  end

  // First-quadrant labels, (x, y) for each value of the low bits; the cross constellations'
  // tables are those of ETSI EN 300 429, clause 4.6 (ITU-T J.83, Annex A)
  always_comb begin
    point_x = 4'd1;
    point_y = 4'd1;
    case (tuple_order)
      QAM16: begin
        point_x = {2'd0, low[0], 1'b1};
        point_y = {2'd0, low[1], 1'b1};
      end
      QAM64: begin
        point_x = {1'b0, level_x[1:0], 1'b1};
        point_y = {1'b0, level_y[1:0], 1'b1};
      end
      QAM32: begin
        case (low[2:0])
          3'd0:    {point_x, point_y} = {4'd1,  4'd1};
          3'd1:    {point_x, point_y} = {4'd3,  4'd1};
          3'd2:    {point_x, point_y} = {4'd3,  4'd5};
          3'd3:    {point_x, point_y} = {4'd5,  4'd1};
          3'd4:    {point_x, point_y} = {4'd1,  4'd3};
          3'd5:    {point_x, point_y} = {4'd3,  4'd3};
          3'd6:    {point_x, point_y} = {4'd1,  4'd5};
          default: {point_x, point_y} = {4'd5,  4'd3};
        endcase
      end
      QAM128: begin
        case (low[4:0])
          5'd0:    {point_x, point_y} = {4'd1,  4'd1};
          5'd1:    {point_x, point_y} = {4'd3,  4'd1};
          5'd2:    {point_x, point_y} = {4'd1,  4'd3};
          5'd3:    {point_x, point_y} = {4'd3,  4'd3};
          5'd4:    {point_x, point_y} = {4'd7,  4'd1};
          5'd5:    {point_x, point_y} = {4'd5,  4'd1};
          5'd6:    {point_x, point_y} = {4'd7,  4'd3};
          5'd7:    {point_x, point_y} = {4'd5,  4'd3};
          5'd8:    {point_x, point_y} = {4'd7,  4'd9};
          5'd9:    {point_x, point_y} = {4'd5,  4'd9};
          5'd10:   {point_x, point_y} = {4'd7,  4'd11};
          5'd11:   {point_x, point_y} = {4'd5,  4'd11};
          5'd12:   {point_x, point_y} = {4'd9,  4'd1};
          5'd13:   {point_x, point_y} = {4'd11, 4'd1};
          5'd14:   {point_x, point_y} = {4'd9,  4'd3};
          5'd15:   {point_x, point_y} = {4'd11, 4'd3};
          5'd16:   {point_x, point_y} = {4'd1,  4'd7};
          5'd17:   {point_x, point_y} = {4'd3,  4'd7};
          5'd18:   {point_x, point_y} = {4'd1,  4'd5};
          5'd19:   {point_x, point_y} = {4'd3,  4'd5};
          5'd20:   {point_x, point_y} = {4'd7,  4'd7};
          5'd21:   {point_x, point_y} = {4'd5,  4'd7};
          5'd22:   {point_x, point_y} = {4'd7,  4'd5};
          5'd23:   {point_x, point_y} = {4'd5,  4'd5};
          5'd24:   {point_x, point_y} = {4'd1,  4'd9};
          5'd25:   {point_x, point_y} = {4'd3,  4'd9};
          5'd26:   {point_x, point_y} = {4'd1,  4'd11};
          5'd27:   {point_x, point_y} = {4'd3,  4'd11};
          5'd28:   {point_x, point_y} = {4'd9,  4'd7};
          5'd29:   {point_x, point_y} = {4'd11, 4'd7};
          5'd30:   {point_x, point_y} = {4'd9,  4'd5};
          default: {point_x, point_y} = {4'd11, 4'd5};
        endcase
      end
      default: begin
        point_x = {level_x, 1'b1};
        point_y = {level_y, 1'b1};
      end
    endcase
  end

  // Per-slot bit buffer and differential state
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic cut_here;
    logic code_here;
    logic slot_clk;
    logic [6:0] slot_buffer;
    logic [2:0] slot_count;
    logic slot_i;
    logic slot_q;

    assign cut_here = go && cut_slot == 2'(s);
    assign code_here = code && tuple_slot == 2'(s);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (cut_here || code_here || slot_clear[s]),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_buffer <= '0;
        slot_count <= '0;
        slot_i <= 1'b0;
        slot_q <= 1'b0;
      end else if (slot_clear[s]) begin
        slot_buffer <= '0;
        slot_count <= '0;
        slot_i <= 1'b0;
        slot_q <= 1'b0;
      end else begin
        if (cut_here) begin
          slot_buffer <= next_buffer;
          slot_count <= remaining;
        end
        if (code_here) begin
          slot_i <= next_i;
          slot_q <= next_q;
        end
      end
    end

    assign buffer[s] = slot_buffer;
    assign buffer_count[s] = slot_count;
    assign previous_i[s] = slot_i;
    assign previous_q[s] = slot_q;
  end

  logic       point_valid;
  logic [1:0] point_slot;
  logic [2:0] point_order;
  logic [1:0] point_quadrant;
  logic [3:0] point_x_q;
  logic [3:0] point_y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= code;
    end
  end

  always_ff @(posedge clk) begin
    point_slot <= tuple_slot;
    point_order <= tuple_order;
    point_quadrant <= {next_i, next_q};
    point_x_q <= point_x;
    point_y_q <= point_y;
  end

  // Quadrant and scale
  logic signed [4:0] x_value;
  logic signed [4:0] y_value;
  logic signed [4:0] rotated_i;
  logic signed [4:0] rotated_q;
  logic signed [4:0] symbol_i;
  logic signed [4:0] symbol_q;

  assign x_value = signed'({1'b0, point_x_q});
  assign y_value = signed'({1'b0, point_y_q});

  always_comb begin
    case (point_quadrant)
      2'b00:   {rotated_i, rotated_q} = {x_value, y_value};
      2'b10:   {rotated_i, rotated_q} = {-y_value, x_value};
      2'b11:   {rotated_i, rotated_q} = {-x_value, -y_value};
      default: {rotated_i, rotated_q} = {y_value, -x_value};
    endcase
    case (point_order)
      QAM16: begin
        symbol_i = rotated_i <<< 2;
        symbol_q = rotated_q <<< 2;
      end
      QAM32, QAM64: begin
        symbol_i = rotated_i <<< 1;
        symbol_q = rotated_q <<< 1;
      end
      default: begin
        symbol_i = rotated_i;
        symbol_q = rotated_q;
      end
    endcase
  end

  grp_slot_fifo #(
    .WIDTH (10),
    .DEPTH (SYMBOL_DEPTH)
  ) u_symbols (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .slot_clear (slot_clear),
    .push_valid (point_valid && slot_enable[point_slot]),
    .push_slot  (point_slot),
    .push_data  ({symbol_i, symbol_q}),
    .pop_valid  (symbol_pop),
    .pop_slot   (symbol_pop_slot),
    .count      (symbol_count),
    .head       (symbol_head)
  );

endmodule
