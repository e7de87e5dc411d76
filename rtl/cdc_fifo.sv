module cdc_fifo #(
  parameter int WIDTH = 46,
  parameter bit SHOW_AHEAD = 1'b0,
  parameter bit WRITE_STAGE = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic [5:0]       wr_free,
  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_pop,
  output logic             rd_empty,
  input  logic             rd_ready,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int MACRO_WIDTH = 46;

  function automatic logic [5:0] to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int position = 4; position >= 0; position--) begin
      binary[position] = binary[position+1] ^ gray[position];
    end
    return binary;
  endfunction

  logic [5:0] wr_pointer;
  logic [5:0] wr_pointer_next;
  logic [5:0] wr_gray;
  logic [5:0] wr_peer_gray;
  logic [5:0] wr_pointer_step;
  logic [5:0] wr_used_idle;
  logic [5:0] wr_used_step;
  logic       wr_ready_idle;
  logic       wr_ready_step;
  logic [5:0] wr_free_idle;
  logic [5:0] wr_free_step;
  logic       wr_push;
  logic       wr_live;
  logic       wr_live_next;
  logic       wr_rst_last;
  logic [5:0] wr_gray_next;
  logic       wr_write;
  logic [4:0] wr_address;
  logic [WIDTH-1:0] wr_payload;
  logic [MACRO_WIDTH-1:0] wr_word;

  logic [5:0] rd_pointer;
  logic [5:0] rd_pointer_next;
  logic [5:0] rd_gray;
  logic [5:0] rd_peer_gray;
  logic       rd_live;
  logic       rd_rst_last;
  logic [5:0] rd_commit_next;
  logic [5:0] rd_address_gray;
  logic       rd_available;
  logic       rd_read;
  logic [MACRO_WIDTH-1:0] rd_word;

  // write pointer and space
  // both outcomes are prepared from flops, so the fabric's valid only selects between them
  assign wr_push = wr_valid & wr_ready;
  assign wr_pointer_step = wr_pointer + 6'd1;
  assign wr_used_idle = wr_pointer - to_binary(wr_peer_gray);
  assign wr_used_step = wr_pointer_step - to_binary(wr_peer_gray);
  assign wr_live_next = wr_live | (wr_peer_gray == wr_gray);
  assign wr_ready_idle = wr_live_next & ~wr_used_idle[5];
  assign wr_ready_step = wr_live_next & ~wr_used_step[5];
  assign wr_free_idle = wr_ready_idle ? 6'd32 - wr_used_idle : 6'd0;
  assign wr_free_step = wr_ready_step ? 6'd32 - wr_used_step : 6'd0;
  assign wr_pointer_next = wr_push ? wr_pointer_step : wr_pointer;

  for (genvar position = 0; position < 6; position++) begin : g_wr_sync
    sync_cell u_sync (
      .clk(wr_clk),
      .d(rd_gray[position]),
      .q(wr_peer_gray[position])
    );
  end

  // after a reset the synchronized pointer can still show its old value, so each side stays closed
  // until it has seen the other pointer at zero. the flag is cleared only on the first reset cycle,
  // because the other side may leave reset first and move on before this side is released.
  always_ff @(posedge wr_clk) begin
    wr_rst_last <= wr_rst;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst && !wr_rst_last) begin
      wr_live <= 1'b0;
    end else begin
      wr_live <= wr_live_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_pointer <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
      wr_free <= '0;
    end else begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= wr_gray_next;
      wr_ready <= wr_push ? wr_ready_step : wr_ready_idle;
      wr_free <= wr_push ? wr_free_step : wr_free_idle;
    end
  end

  // write stage
  // a port-side FIFO writes its SRAM one edge after the transfer, from flops, so that the fabric's
  // input delay ends on flops and not on the macro pins with their 50 ps of hold. The Gray pointer
  // is published at the same edge as the SRAM write, so until then it still holds the staged
  // word's address, which is decoded from it instead of kept in flops of its own. Ready and free
  // still count the word at the transfer edge.
  if (WRITE_STAGE) begin : g_write_stage
    logic             stage_write;
    logic [5:0]       stage_address;
    logic [WIDTH-1:0] stage_data;

    always_ff @(posedge wr_clk) begin
      if (wr_rst) begin
        stage_write <= 1'b0;
      end else begin
        stage_write <= wr_push;
      end
    end

    always_ff @(posedge wr_clk) begin
      if (wr_push) begin
        stage_data <= wr_data;
      end
    end

    assign stage_address = to_binary(wr_gray);
    assign wr_write = stage_write;
    assign wr_address = stage_address[4:0];
    assign wr_payload = stage_data;
    assign wr_gray_next = to_gray(wr_pointer);
  end else begin : g_write_direct
    assign wr_write = wr_push;
    assign wr_address = wr_pointer[4:0];
    assign wr_payload = wr_data;
    assign wr_gray_next = wr_push ? to_gray(wr_pointer_step) : wr_gray;
  end

  // storage
  if (WIDTH < MACRO_WIDTH) begin : g_pad
    assign wr_word = {{(MACRO_WIDTH - WIDTH){1'b0}}, wr_payload};
  end else begin : g_full
    assign wr_word = wr_payload;
  end

  sram_32x46 u_sram (
    .wr_clk(wr_clk),
    .wr_en(wr_write),
    .wr_addr(wr_address),
    .wr_data(wr_word),
    .rd_clk(rd_clk),
    .rd_en(rd_read),
    .rd_addr(rd_pointer[4:0]),
    .rd_data(rd_word)
  );

  // read pointer
  // rd_pointer addresses the next read. The Gray pointer sent to the write side counts only the
  // words that have left the SRAM for good (rd_commit_next), so no slot is freed before its word
  // is held in a flop.
  assign rd_available = rd_live & ~rd_rst & (rd_address_gray != rd_peer_gray);

  for (genvar position = 0; position < 6; position++) begin : g_rd_sync
    sync_cell u_sync (
      .clk(rd_clk),
      .d(wr_gray[position]),
      .q(rd_peer_gray[position])
    );
  end

  always_ff @(posedge rd_clk) begin
    rd_rst_last <= rd_rst;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst && !rd_rst_last) begin
      rd_live <= 1'b0;
    end else begin
      rd_live <= rd_live | (rd_peer_gray == rd_gray);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_pointer <= '0;
      rd_gray <= '0;
    end else begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= to_gray(rd_commit_next);
    end
  end

  if (SHOW_AHEAD) begin : g_show_ahead
    logic             staged;
    logic             take;
    logic             drop;
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic [WIDTH-1:0] output_data;
    logic [WIDTH-1:0] staged_word;

    // the macro output is known only in the cycle after a read (the kit's model sets it unknown at
    // an edge without one). The staged word is taken at the next edge into the output register or
    // the skid register, and when both are full and ready is low it is dropped and read again.
    // The read is decided from flops alone, so the fabric's ready reaches no macro pin, and the
    // read made while the skid register is full keeps one record per cycle after a stall.
    assign staged_word = rd_word[WIDTH-1:0];
    assign take = rd_valid & rd_ready;
    assign drop = staged & skid_valid & ~take;
    assign rd_read = rd_available & ~(skid_valid & staged);
    assign rd_pointer_next = drop ? rd_pointer - 6'd1 : rd_pointer + {5'd0, rd_read};
    assign rd_commit_next = drop ? rd_pointer - 6'd1 : rd_pointer;
    assign rd_address_gray = to_gray(rd_pointer);

    always_ff @(posedge rd_clk) begin
      if (rd_rst) begin
        staged <= 1'b0;
        skid_valid <= 1'b0;
        rd_valid <= 1'b0;
      end else begin
        staged <= rd_read;
        skid_valid <= take ? skid_valid & staged : skid_valid | (rd_valid & staged);
        rd_valid <= (rd_valid & ~rd_ready) | skid_valid | staged;
      end
    end

    // words move up one register at each take, in order
    always_ff @(posedge rd_clk) begin
      if ((take | ~rd_valid) & (skid_valid | staged)) begin
        output_data <= skid_valid ? skid_data : staged_word;
      end
    end

    always_ff @(posedge rd_clk) begin
      if (staged & (take ? skid_valid : rd_valid & ~skid_valid)) begin
        skid_data <= staged_word;
      end
    end

    assign rd_data = output_data;
    assign rd_empty = ~rd_available;
  end else begin : g_pop
    assign rd_read = rd_pop & rd_available;
    assign rd_pointer_next = rd_pointer + {5'd0, rd_read};
    assign rd_commit_next = rd_pointer_next;
    assign rd_address_gray = rd_gray;
    assign rd_data = rd_word[WIDTH-1:0];
    assign rd_empty = ~rd_available;
    assign rd_valid = 1'b0;
  end

endmodule
