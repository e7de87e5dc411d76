module clock_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic select,
  output logic clk_mc,
  output logic hi_active,
  output logic lo_active
);

  logic hi_clk;
  logic lo_clk;
  logic hi_select;
  logic lo_select;
  logic hi_open;
  logic lo_open;
  logic hi_peer_open;
  logic lo_peer_open;
  logic hi_enable;
  logic lo_enable;
  logic hi_gated;
  logic lo_gated;
  logic scan_gated;
  logic hi_gated_inverted;
  logic lo_gated_inverted;
  logic scan_gated_inverted;

  // synchronizer clock roots
  clock_test_mux u_hi_root (
    .func_clk(clk_hi),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .clk(hi_clk)
  );

  clock_test_mux u_lo_root (
    .func_clk(clk_lo),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .clk(lo_clk)
  );

  // each side opens its gate only while it is selected and has seen the other side's enable low.
  // a side that is deselected closes at once, so select must not move again before the newly
  // selected side is seen open (hi_active, lo_active). the mux has no reset: a select held at one
  // input clears every unknown state within a few cycles of each clock.

  // clk_hi side
  sync_cell u_hi_select_sync (
    .clk(hi_clk),
    .d(select),
    .q(hi_select)
  );

  sync_cell u_hi_peer_sync (
    .clk(hi_clk),
    .d(lo_open),
    .q(hi_peer_open)
  );

  always_ff @(posedge hi_clk) begin
    hi_open <= !hi_select && !hi_peer_open;
    hi_active <= hi_enable;
  end

  assign hi_enable = hi_open & ~test_mode;

  // clk_lo side
  sync_cell u_lo_select_sync (
    .clk(lo_clk),
    .d(select),
    .q(lo_select)
  );

  sync_cell u_lo_peer_sync (
    .clk(lo_clk),
    .d(hi_open),
    .q(lo_peer_open)
  );

  always_ff @(posedge lo_clk) begin
    lo_open <= lo_select && !lo_peer_open;
    lo_active <= lo_enable;
  end

  assign lo_enable = lo_open & ~test_mode;

  // output gates
  clock_gate u_hi_gate (
    .clk(clk_hi),
    .enable(hi_enable),
    .test_enable(1'b0),
    .gated_clk(hi_gated)
  );

  clock_gate u_lo_gate (
    .clk(clk_lo),
    .enable(lo_enable),
    .test_enable(1'b0),
    .gated_clk(lo_gated)
  );

  clock_gate u_scan_gate (
    .clk(scan_clk),
    .enable(test_mode),
    .test_enable(1'b0),
    .gated_clk(scan_gated)
  );

  // output stage
  // the gated clocks are inverted and joined by a NAND3, an OR3 of the three in effect. The OR3's
  // falling output passes three series PMOS and lags its rising output by about 44 ps at SS, which
  // takes most of clk_hi's pulse budget. The inverter's and the NAND3's lags nearly cancel.
  INVx3_ASAP7_75t_R u_hi_inverter (
    .A(hi_gated),
    .Y(hi_gated_inverted)
  );

  INVx3_ASAP7_75t_R u_lo_inverter (
    .A(lo_gated),
    .Y(lo_gated_inverted)
  );

  INVx3_ASAP7_75t_R u_scan_inverter (
    .A(scan_gated),
    .Y(scan_gated_inverted)
  );

  NAND3x1_ASAP7_75t_R u_or (
    .A(hi_gated_inverted),
    .B(lo_gated_inverted),
    .C(scan_gated_inverted),
    .Y(clk_mc)
  );

endmodule
