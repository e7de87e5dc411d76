module clock_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic select,
  input  logic rst_n,
  output logic clk_mc,
  output logic hi_active,
  output logic lo_active
);

  localparam int SETTLE = 2;

  logic hi_clk;
  logic lo_clk;
  logic hi_rst;
  logic lo_rst;
  logic hi_select;
  logic lo_select;
  logic hi_token;
  logic lo_token;
  logic hi_peer_token;
  logic lo_peer_token;
  logic hi_peer_rst;
  logic lo_peer_rst;
  logic [SETTLE-1:0] hi_select_history;
  logic [SETTLE-1:0] lo_select_history;
  logic hi_settled;
  logic lo_settled;
  logic hi_owns;
  logic lo_owns;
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

  // resets
  reset_sync u_hi_reset (
    .clk(hi_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst(hi_rst)
  );

  reset_sync u_lo_reset (
    .clk(lo_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst(lo_rst)
  );

  // clk_hi side
  sync_cell u_hi_select_sync (
    .clk(hi_clk),
    .d(select),
    .q(hi_select)
  );

  sync_cell u_hi_token_sync (
    .clk(hi_clk),
    .d(lo_token),
    .q(hi_peer_token)
  );

  sync_cell u_hi_rst_sync (
    .clk(hi_clk),
    .d(lo_rst),
    .q(hi_peer_rst)
  );

  assign hi_owns = hi_token == hi_peer_token;
  assign hi_enable = hi_owns & ~hi_select & ~test_mode;
  assign hi_settled = hi_select_history == {SETTLE{hi_select}};

  always_ff @(posedge hi_clk) begin
    hi_select_history <= {hi_select_history[SETTLE-2:0], hi_select};
  end

  // only the side holding the token may open its gate, and it passes the token on the edge at which
  // its gate latches a low enable, so the gates are never open together however fast select moves.
  // while both sides are in reset with a steady select, the token is placed on the selected side
  // (clk_hi token 0, clk_lo token equal to select), which also clears unknown states at power-on.
  always_ff @(posedge hi_clk) begin
    if (hi_rst && hi_peer_rst && hi_settled) begin
      hi_token <= 1'b0;
    end else if (hi_owns && hi_select) begin
      hi_token <= ~hi_token;
    end
  end

  always_ff @(posedge hi_clk) begin
    hi_active <= hi_enable;
  end

  // clk_lo side
  sync_cell u_lo_select_sync (
    .clk(lo_clk),
    .d(select),
    .q(lo_select)
  );

  sync_cell u_lo_token_sync (
    .clk(lo_clk),
    .d(hi_token),
    .q(lo_peer_token)
  );

  sync_cell u_lo_rst_sync (
    .clk(lo_clk),
    .d(hi_rst),
    .q(lo_peer_rst)
  );

  assign lo_owns = lo_token != lo_peer_token;
  assign lo_enable = lo_owns & lo_select & ~test_mode;
  assign lo_settled = lo_select_history == {SETTLE{lo_select}};

  always_ff @(posedge lo_clk) begin
    lo_select_history <= {lo_select_history[SETTLE-2:0], lo_select};
  end

  always_ff @(posedge lo_clk) begin
    if (lo_rst && lo_peer_rst && lo_settled) begin
      lo_token <= lo_select;
    end else if (lo_owns && !lo_select) begin
      lo_token <= ~lo_token;
    end
  end

  always_ff @(posedge lo_clk) begin
    lo_active <= lo_enable;
  end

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
