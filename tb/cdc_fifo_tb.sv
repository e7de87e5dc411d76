module cdc_fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_log::*;
  import yerres_pkg::REQ_W;

  int fab_half_ps = 500;
  int mc_half_ps = 625;
  int run_ns = 100000;
  int reset_count = 8;
  int seed = 1;
  logic finish = 1'b0;

  initial begin
    void'($value$plusargs("fab_half_ps=%d", fab_half_ps));
    void'($value$plusargs("mc_half_ps=%d", mc_half_ps));
    void'($value$plusargs("run_ns=%d", run_ns));
    void'($value$plusargs("resets=%d", reset_count));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
  end

  // clocks
  logic clk_fab;
  logic clk_mc;

  clock_source u_fab_clock (
    .half_ps(fab_half_ps),
    .clk(clk_fab)
  );

  clock_source u_mc_clock (
    .half_ps(mc_half_ps),
    .clk(clk_mc)
  );

  // resets in the block's order
  // each side takes the other side's reset through a synchronizer of its own, and the clk_fab
  // sides also wait for the controller side's release, as in the specification's Resets section
  logic fab_pin = 1'b1;
  logic mc_pin = 1'b1;
  logic fab_request = 1'b1;
  logic mc_request = 1'b1;
  logic [1:0] mc_from_fab = '1;
  logic [1:0] fab_from_mc = '1;
  logic mc_side_rst;
  logic fab_side_rst;

  always @(posedge clk_fab)
    fab_request <= fab_pin;

  always @(posedge clk_mc)
    mc_request <= mc_pin;

  always @(posedge clk_mc)
    mc_from_fab <= {mc_from_fab[0], fab_request};

  assign mc_side_rst = mc_request || mc_from_fab[1];

  always @(posedge clk_fab)
    fab_from_mc <= {fab_from_mc[0], mc_side_rst};

  assign fab_side_rst = fab_request || fab_from_mc[1];

  // request FIFO: clk_fab writes through the port register, clk_mc pops
  logic request_valid;
  logic [REQ_W-1:0] request_word;
  logic request_ready;
  logic [5:0] request_free;
  logic request_pop;
  logic request_empty;
  logic [REQ_W-1:0] request_data;
  int request_valid_percent = 0;
  int request_pop_percent = 0;

  cdc_fifo #(
    .WIDTH(REQ_W),
    .SHOW_AHEAD(0),
    .WRITE_STAGE(1)
  ) u_request (
    .wr_clk(clk_fab),
    .wr_rst(fab_side_rst),
    .wr_valid(request_valid),
    .wr_data(request_word),
    .wr_ready(request_ready),
    .wr_free(request_free),
    .rd_clk(clk_mc),
    .rd_rst(mc_side_rst),
    .rd_pop(request_pop),
    .rd_empty(request_empty),
    .rd_ready(1'b0),
    .rd_valid(),
    .rd_data(request_data)
  );

  fifo_traffic u_request_traffic (
    .wr_clk(clk_fab),
    .wr_ready(request_ready),
    .wr_valid(request_valid),
    .wr_data(request_word),
    .rd_clk(clk_mc),
    .rd_take(request_pop),
    .valid_percent(request_valid_percent),
    .take_percent(request_pop_percent)
  );

  fifo_scoreboard #(
    .SHOW_AHEAD(0),
    .WRITE_STAGE(1),
    .NAME("request FIFO")
  ) u_request_board (
    .wr_clk(clk_fab),
    .wr_rst(fab_side_rst),
    .wr_valid(request_valid),
    .wr_data(request_word),
    .wr_ready(request_ready),
    .wr_free(request_free),
    .rd_clk(clk_mc),
    .rd_rst(mc_side_rst),
    .rd_pop(request_pop),
    .rd_empty(request_empty),
    .rd_ready(1'b0),
    .rd_valid(1'b0),
    .rd_data(request_data),
    .sram_write(u_request.u_sram.wr_en),
    .sram_write_address(u_request.u_sram.wr_addr),
    .sram_write_data(u_request.u_sram.wr_data),
    .sram_read(u_request.u_sram.rd_en),
    .sram_read_address(u_request.u_sram.rd_addr),
    .wr_period_ps(2 * fab_half_ps),
    .rd_period_ps(2 * mc_half_ps),
    .finish(finish)
  );

  // record FIFO: clk_mc writes, clk_fab takes through the output and skid registers
  logic record_valid_in;
  logic [REQ_W-1:0] record_word;
  logic record_fifo_ready;
  logic [5:0] record_free;
  logic record_ready;
  logic record_valid;
  logic [REQ_W-1:0] record;
  int record_valid_percent = 0;
  int record_ready_percent = 0;

  cdc_fifo #(
    .WIDTH(REQ_W),
    .SHOW_AHEAD(1)
  ) u_record (
    .wr_clk(clk_mc),
    .wr_rst(mc_side_rst),
    .wr_valid(record_valid_in),
    .wr_data(record_word),
    .wr_ready(record_fifo_ready),
    .wr_free(record_free),
    .rd_clk(clk_fab),
    .rd_rst(fab_side_rst),
    .rd_pop(1'b0),
    .rd_empty(),
    .rd_ready(record_ready),
    .rd_valid(record_valid),
    .rd_data(record)
  );

  fifo_traffic u_record_traffic (
    .wr_clk(clk_mc),
    .wr_ready(record_fifo_ready),
    .wr_valid(record_valid_in),
    .wr_data(record_word),
    .rd_clk(clk_fab),
    .rd_take(record_ready),
    .valid_percent(record_valid_percent),
    .take_percent(record_ready_percent)
  );

  fifo_scoreboard #(
    .SHOW_AHEAD(1),
    .WRITE_STAGE(0),
    .NAME("record FIFO")
  ) u_record_board (
    .wr_clk(clk_mc),
    .wr_rst(mc_side_rst),
    .wr_valid(record_valid_in),
    .wr_data(record_word),
    .wr_ready(record_fifo_ready),
    .wr_free(record_free),
    .rd_clk(clk_fab),
    .rd_rst(fab_side_rst),
    .rd_pop(1'b0),
    .rd_empty(1'b0),
    .rd_ready(record_ready),
    .rd_valid(record_valid),
    .rd_data(record),
    .sram_write(u_record.u_sram.wr_en),
    .sram_write_address(u_record.u_sram.wr_addr),
    .sram_write_data(u_record.u_sram.wr_data),
    .sram_read(u_record.u_sram.rd_en),
    .sram_read_address(u_record.u_sram.rd_addr),
    .wr_period_ps(2 * mc_half_ps),
    .rd_period_ps(2 * fab_half_ps),
    .finish(finish)
  );

  // traffic phases
  // a stall holds the taking side off for up to 1.5 us with the writer always valid, so the FIFO
  // fills and the egress side drops and reads its word again for hundreds of cycles
  bit draining;

  task automatic next_phase(output int valid_percent, output int take_percent, output int length_ns);
    length_ns = 200 + int'($urandom_range(800));
    case ($urandom_range(5))
      0: begin
        valid_percent = 100;
        take_percent = 100;
      end
      1: begin
        valid_percent = int'($urandom_range(100));
        take_percent = int'($urandom_range(100));
      end
      2: begin
        valid_percent = 100;
        take_percent = 0;
        length_ns = 300 + int'($urandom_range(1200));
      end
      3: begin
        valid_percent = 100;
        take_percent = 1 + int'($urandom_range(19));
      end
      4: begin
        valid_percent = 5 + int'($urandom_range(35));
        take_percent = 100;
      end
      default: begin
        valid_percent = 100;
        take_percent = 40 + int'($urandom_range(30));
      end
    endcase
  endtask

  initial begin
    int length_ns;
    #50;
    while (!draining) begin
      next_phase(request_valid_percent, request_pop_percent, length_ns);
      #(length_ns);
    end
  end

  initial begin
    int length_ns;
    #50;
    while (!draining) begin
      next_phase(record_valid_percent, record_ready_percent, length_ns);
      #(length_ns);
    end
  end

  // resets mid-traffic from either pin or both, each held for 5 to 45 cycles of the slower clock
  int slow_ns;
  int resets_done;

  initial begin
    slow_ns = (2 * (fab_half_ps > mc_half_ps ? fab_half_ps : mc_half_ps) + 999) / 1000;
    #40;
    fab_pin = 1'b0;
    mc_pin = 1'b0;
    for (int event_index = 0; event_index < reset_count; event_index++) begin
      int which;
      #(run_ns / (reset_count + 1) - 100 + int'($urandom_range(200)));
      which = int'($urandom_range(2));
      if (which != 1)
        fab_pin = 1'b1;
      if (which != 0)
        mc_pin = 1'b1;
      #(slow_ns * (5 + int'($urandom_range(40))));
      fab_pin = 1'b0;
      #(slow_ns * int'($urandom_range(4)));
      mc_pin = 1'b0;
      resets_done++;
    end
    #(run_ns / (reset_count + 1));

    // drain
    draining = 1'b1;
    request_valid_percent = 0;
    record_valid_percent = 0;
    request_pop_percent = 100;
    record_ready_percent = 100;
    #(2000 + 200 * slow_ns);
    finish = 1'b1;
    #1;
    if (resets_done != reset_count)
      fail("bench", $sformatf("%0d of %0d resets made", resets_done, reset_count));
    note($sformatf("%0d resets, clk_fab %0d ps, clk_mc %0d ps", resets_done, 2 * fab_half_ps, 2 * mc_half_ps));
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
