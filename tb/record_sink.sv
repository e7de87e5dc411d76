module record_sink (
  input  logic        clk,
  input  logic        completion,
  input  logic        resets_low,
  input  logic        fabric_reset_low,
  input  logic        valid,
  input  logic [45:0] record,
  output logic        ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_log::*;

  int ready_percent = 100;
  bit judging = 1'b1;
  int reset_edges;
  bit held;
  logic [45:0] held_record;
  longint received;
  int run_waiting;
  int run_count;
  string name;

  initial begin
    ready = 1'b0;
    name = pick(completion, "completion port", "issue-record port");
  end

  always @(posedge clk) begin
    reset_edges = fabric_reset_low ? reset_edges + 1 : 0;
    if (resets_low) begin
      held = 1'b0;
      run_waiting = 0;
      if (reset_edges >= 6 && valid)
        fail(name, "valid high while rst_fab_n has been low for five clk_fab cycles");
    end else if (!judging) begin
      held = 1'b0;
    end else begin
      if (held && !valid)
        fail(name, $sformatf("valid fell without a transfer (record 0x%012h)", held_record));
      if (held && valid && record != held_record)
        fail(name, $sformatf("record changed from 0x%012h to 0x%012h while ready was low", held_record, record));
      if (run_waiting > 0) begin
        if (valid && ready)
          run_count++;
        else if (ready && run_count > 0)
          fail(name, $sformatf("no record in the clk_fab cycle after %0d of the %0d records that waited through a stall",
                               run_count, run_waiting));
        if (run_count >= run_waiting || !ready)
          run_waiting = 0;
      end
      held = valid && !ready;
      held_record = record;
      if (valid && ready) begin
        received++;
        yerres_sched_tb.board.record(completion, record);
      end
    end
  end

  // the records waiting when ready rises must leave in consecutive cycles
  function automatic void expect_run(int waiting);
    run_waiting = waiting;
    run_count = 0;
  endfunction

  always @(negedge clk)
    ready = int'($urandom_range(99)) < ready_percent;

endmodule
