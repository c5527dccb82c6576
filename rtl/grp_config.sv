// Slot registers, slot enables and the idle report. A CTRL write of 1 is itself the clear pulse
// of every unit, and the slot is enabled from the next cycle, so that no unit starts a slot on a
// context that is being cleared. A disabled slot turns idle once its pool traffic has ended and
// its pipelines have drained, which the drain counter covers with margin.
module grp_config
  import snowbell_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [5:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_rvalid,
  output logic [31:0]                 cfg_rdata,

  input  logic [NUM_SLOTS-1:0]        pool_busy,
  input  logic [NUM_SLOTS-1:0]        emitting,
  input  logic [NUM_SLOTS-1:0]        late,
  input  logic [NUM_SLOTS-1:0]        overflow,
  input  logic [NUM_SLOTS-1:0][15:0]  pad_count,
  input  logic [NUM_SLOTS-1:0][15:0]  null_count,
  input  logic [NUM_SLOTS-1:0][15:0]  discard_count,

  output logic [NUM_SLOTS-1:0]        slot_enable,
  output logic [NUM_SLOTS-1:0]        slot_clear,
  output logic [NUM_SLOTS-1:0]        slot_idle,
  output logic [NUM_SLOTS-1:0][2:0]   slot_order,
  output logic [NUM_SLOTS-1:0]        slot_annex,
  output logic [NUM_SLOTS-1:0][31:0]  slot_step,
  output logic [NUM_SLOTS-1:0][3:0]   slot_channel
);

  localparam logic [3:0] REG_CTRL     = 4'd0;
  localparam logic [3:0] REG_MODE     = 4'd1;
  localparam logic [3:0] REG_STEP     = 4'd2;
  localparam logic [3:0] REG_CHANNEL  = 4'd3;
  localparam logic [3:0] REG_STATUS   = 4'd4;
  localparam logic [3:0] REG_PAD      = 4'd5;
  localparam logic [3:0] REG_NULL     = 4'd6;
  localparam logic [3:0] REG_DISCARD  = 4'd7;

  // A disabled slot waits this many cycles for its pipelines to drain
  localparam int DRAIN_CYCLES = 15;

  logic [1:0] access_slot;
  logic [3:0] access_reg;

  assign access_slot = cfg_addr[5:4];
  assign access_reg = cfg_addr[3:0];

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic write_slot;
    logic write_ctrl;
    logic settings_clk;
    logic enable;
    logic clear;
    logic [2:0] order;
    logic annex;
    logic [31:0] step;
    logic [3:0] channel;
    logic [3:0] drain;
    logic drained;

    assign write_slot = cfg_valid && cfg_write && access_slot == 2'(s);
    assign write_ctrl = write_slot && access_reg == REG_CTRL;

    assign clear = write_ctrl && cfg_wdata[0];

    // The settings clock also runs during reset, so that the registers below are cleared by a
    // reset that has no falling edge in simulation (held low from the start), as the flops are
    // in silicon
    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_slot || !rst_n),
      .test_mode (test_mode),
      .gated_clk (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        order <= '0;
        annex <= 1'b0;
        step <= '0;
        channel <= '0;
      end else begin
        if (write_ctrl) begin
          enable <= cfg_wdata[0];
        end
        if (write_slot && access_reg == REG_MODE) begin
          order <= cfg_wdata[2:0];
          annex <= cfg_wdata[4];
        end
        if (write_slot && access_reg == REG_STEP) begin
          step <= cfg_wdata;
        end
        if (write_slot && access_reg == REG_CHANNEL) begin
          channel <= cfg_wdata[3:0];
        end
      end
    end

    // An enable is accepted only on an idle slot, whose pool returns have all landed
    always_ff @(posedge clk) begin
      if (clear) begin
        assert (drained);
      end
    end

    // Drain count after a disable
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drain <= 4'(DRAIN_CYCLES);
      end else if (enable || clear) begin
        drain <= '0;
      end else if (drain != 4'(DRAIN_CYCLES)) begin
        drain <= drain + 4'd1;
      end
    end

    assign slot_enable[s] = enable;
    assign slot_clear[s] = clear;
    assign drained = !enable && drain == 4'(DRAIN_CYCLES) && !pool_busy[s];
    assign slot_idle[s] = drained && !clear;
    assign slot_order[s] = order;
    assign slot_annex[s] = annex;
    assign slot_step[s] = step;
    assign slot_channel[s] = channel;
  end

  // Read answer, one cycle after the access
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_reg)
      REG_CTRL:    read_value[0] = slot_enable[access_slot];
      REG_MODE:    read_value = {27'd0, slot_annex[access_slot], 1'b0, slot_order[access_slot]};
      REG_STEP:    read_value = slot_step[access_slot];
      REG_CHANNEL: read_value = {28'd0, slot_channel[access_slot]};
      REG_STATUS:  read_value = {27'd0,
                                 overflow[access_slot],
                                 late[access_slot],
                                 emitting[access_slot] && slot_enable[access_slot],
                                 slot_idle[access_slot],
                                 slot_enable[access_slot]};
      REG_PAD:     read_value = {16'd0, pad_count[access_slot]};
      REG_NULL:    read_value = {16'd0, null_count[access_slot]};
      REG_DISCARD: read_value = {16'd0, discard_count[access_slot]};
      default:     read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= cfg_valid && !cfg_write;
      if (cfg_valid && !cfg_write) begin
        cfg_rdata <= read_value;
      end
    end
  end

endmodule
