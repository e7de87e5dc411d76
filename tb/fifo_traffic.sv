module fifo_traffic (
  input  logic        wr_clk,
  input  logic        wr_ready,
  output logic        wr_valid,
  output logic [45:0] wr_data,
  input  logic        rd_clk,
  output logic        rd_take,
  input  int          valid_percent,
  input  int          take_percent
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [15:0] count = '0;
  bit accepted;

  initial begin
    wr_valid = 1'b0;
    wr_data = '0;
    rd_take = 1'b0;
  end

  // valid and the word are held until the transfer
  always @(posedge wr_clk)
    accepted = wr_valid && wr_ready;

  always @(negedge wr_clk) begin
    if (accepted || !wr_valid) begin
      wr_valid = int'($urandom_range(99)) < valid_percent;
      if (wr_valid) begin
        count++;
        wr_data = {count, 30'($urandom())};
      end
    end
  end

  // ready or pop
  always @(negedge rd_clk)
    rd_take = int'($urandom_range(99)) < take_percent;

endmodule
