// APB master of the top-level testbench
`timescale 1ns/1ps
module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import snowbell_tb_pkg::*;

  int wait_limit = 300;
  int idle_max = 2;
  int last_cycles = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // pready must stay low in reset, once the reset has acted
  int reset_cycles = 0;
  bit reset_seen = 1'b0;

  always @(posedge pclk) begin
    reset_cycles <= presetn ? 0 : reset_cycles + 1;
    if (reset_cycles > 1 && pready) begin
      fail("pready high during presetn");
    end
  end

  // pslverr only with pready
  always @(posedge pclk) begin
    if (!presetn) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && pslverr && !pready) begin
      fail("pslverr high while pready is low");
    end
  end

  // One access. Inputs change 1 ns after a pclk edge, as a register with some clock-to-output
  // delay would drive them. Cycles counts the edges from the setup phase to the one that
  // completes the access.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output apb_result_e result);
    int cycles;
    read_data = '0;
    cycles = 0;
    repeat (1 + $urandom_range(idle_max, 0)) @(posedge pclk);
    if (!presetn) begin
      result = APB_ABORTED;
      return;
    end
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'($urandom);

    @(posedge pclk);
    if (!presetn) begin
      result = APB_ABORTED;
    end else begin
      #1.0;
      penable = 1'b1;
      forever begin
        @(posedge pclk);
        cycles++;
        if (!presetn) begin
          result = APB_ABORTED;
          break;
        end
        if (pready) begin
          read_data = prdata;
          result = pslverr ? APB_ERROR : APB_OK;
          break;
        end
        if (cycles >= wait_limit) begin
          result = APB_TIMEOUT;
          break;
        end
      end
    end
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    last_cycles = cycles;
  endtask

endmodule
