module request_driver (
  input  logic        clk,
  input  logic        write_channel,
  input  logic        resets_low,
  input  logic        ready,
  output logic        valid,
  output logic [33:0] addr,
  output logic [6:0]  id,
  output logic [3:0]  len,
  output logic        qos
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_log::*;
  import yerres_tb_pkg::*;

  request_t queue [$];
  request_t current;
  bit presenting;
  int gap_percent;
  int edge_count;
  int reset_edges;
  int stall_edges;
  int stall_limit = 200000;

  // burst bookkeeping
  int transfers;
  int discarded;
  int first_transfer_edge;
  int last_transfer_edge;
  int window_transfers;

  initial begin
    valid = 1'b0;
    addr = '0;
    id = '0;
    len = '0;
    qos = 1'b0;
    first_transfer_edge = -1;
  end

  always @(posedge clk) begin
    edge_count++;
    reset_edges = resets_low ? reset_edges + 1 : 0;
    if (reset_edges >= 3 && ready)
      fail(pick(write_channel, "write port", "read port"), "ready high at the third clk_fab edge after a reset pin fell");
    if (valid && ready) begin
      presenting = 1'b0;
      stall_edges = 0;
      if (resets_low) begin
        discarded++;
      end else begin
        if (yerres_sched_tb.behind_in_reset())
          fail(pick(write_channel, "write port", "read port"), "transfer while the controller side of its FIFO is in reset");
        transfers++;
        window_transfers++;
        if (first_transfer_edge < 0)
          first_transfer_edge = edge_count;
        last_transfer_edge = edge_count;
        yerres_sched_tb.board.accept(current, now_ps());
      end
    end else if (valid) begin
      stall_edges++;
      if (stall_edges > stall_limit)
        fail(pick(write_channel, "write port", "read port"), $sformatf("ready low for %0d cycles", stall_limit));
    end
  end

  always @(negedge clk) begin
    if (!presenting && queue.size() > 0 && int'($urandom_range(99)) >= gap_percent) begin
      current = queue.pop_front();
      presenting = 1'b1;
    end
    valid = presenting;
    if (presenting) begin
      addr = current.addr;
      id = current.id;
      len = current.len;
      qos = current.qos;
    end else begin
      addr = 34'({$urandom, $urandom});
      id = 7'($urandom);
      len = 4'($urandom);
      qos = 1'($urandom);
    end
  end

  function automatic void restart_window();
    window_transfers = 0;
    first_transfer_edge = -1;
    last_transfer_edge = -1;
  endfunction

  function automatic int backlog();
    return queue.size() + int'(presenting);
  endfunction

endmodule
