module reset_control (
  input  logic clk_fab,
  input  logic clk_cfg,
  input  logic clk_mc,
  input  logic rst_fab_n,
  input  logic rst_mc_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  input  logic announced,

  output logic fab_rst,
  output logic cfg_rst,
  output logic mc_rst,
  output logic fab_rst_mc,
  output logic cfg_rst_mc,
  output logic mc_rst_fab,
  output logic mc_rst_cfg,
  output logic fab_rst_mc_fab,
  output logic fab_closed,
  output logic mux_init
);

  // pins in their own and neighbouring clocks
  logic mc_pin_fab;

  reset_sync u_fab_reset (
    .clk(clk_fab),
    .rst_n_in(rst_fab_n),
    .test_mode(test_mode),
    .rst(fab_rst)
  );

  reset_sync u_cfg_reset (
    .clk(clk_cfg),
    .rst_n_in(rst_cfg_n),
    .test_mode(test_mode),
    .rst(cfg_rst)
  );

  reset_sync u_cfg_mc_reset (
    .clk(clk_mc),
    .rst_n_in(rst_cfg_n),
    .test_mode(test_mode),
    .rst(cfg_rst_mc)
  );

  reset_sync u_mc_pin_fab (
    .clk(clk_fab),
    .rst_n_in(rst_mc_n),
    .test_mode(test_mode),
    .rst(mc_pin_fab)
  );

  // the controller reset as seen by the other domains
  reset_sync u_mc_fab_reset (
    .clk(clk_fab),
    .rst_n_in(~mc_rst),
    .test_mode(test_mode),
    .rst(mc_rst_fab)
  );

  reset_sync u_mc_cfg_reset (
    .clk(clk_cfg),
    .rst_n_in(~mc_rst),
    .test_mode(test_mode),
    .rst(mc_rst_cfg)
  );

  // fabric reset in order
  // the controller side takes the fabric reset from the clk_fab synchronizer instead of the pin,
  // so it enters the reset only after the ports have closed. Its release, which comes several
  // clk_fab cycles after the fabric side's, is brought back into clk_fab for the FIFO sides there.
  reset_sync u_fab_mc_reset (
    .clk(clk_mc),
    .rst_n_in(~fab_rst),
    .test_mode(test_mode),
    .rst(fab_rst_mc)
  );

  reset_sync u_fab_mc_fab_reset (
    .clk(clk_fab),
    .rst_n_in(~fab_rst_mc),
    .test_mode(test_mode),
    .rst(fab_rst_mc_fab)
  );

  // the fabric ports close before the controller enters reset and stay closed until that reset
  // has been seen to end, because it may be held off past the pin.
  logic closure_waiting;
  logic closure_seen;
  logic closure_ack;

  assign fab_closed = fab_rst || mc_pin_fab || closure_waiting || mc_rst_fab;

  always_ff @(posedge clk_fab) begin
    closure_waiting <= (mc_pin_fab || closure_waiting) && !(closure_seen && !mc_rst_fab);
    closure_seen <= closure_waiting && (closure_seen || mc_rst_fab);
    closure_ack <= mc_pin_fab;
  end

  logic closure_mc;

  sync_cell u_closure_sync (
    .clk(clk_mc),
    .d(closure_ack),
    .q(closure_mc)
  );

  // a reset between MODE and the MODE.CURRENT acknowledge waits for the acknowledge, unless the
  // register domain is in reset too. it lasts eight cycles past its request so that every FIFO
  // side sees it.
  logic deferred;
  logic request;
  logic allowed;
  logic [2:0] hold_count;

  assign request = closure_mc || deferred;
  assign allowed = !announced || cfg_rst_mc;

  always_ff @(posedge clk_mc) begin
    if (request && allowed)
      mc_rst <= 1'b1;
    else if (&hold_count)
      mc_rst <= 1'b0;
  end

  always_ff @(posedge clk_mc) begin
    deferred <= request && !allowed;
    if (request || !mc_rst)
      hold_count <= '0;
    else if (!(&hold_count))
      hold_count <= hold_count + 3'd1;
  end

  // clock mux initialization
  // with rst_mc_n and rst_cfg_n both low, MODE.CURRENT returns to func_hi, and at power-on the mux
  // and the select register hold unknown states. the mux is initialized on clk_hi only after both
  // pins have been low for at least 35 ns, so that a running controller has entered its reset and
  // any handover that it started has ended before the select is forced.
  localparam int INIT_STAGES = 5;

  logic both_low;
  logic [INIT_STAGES-1:0] init_delay;

  reset_sync u_init_sync (
    .clk(clk_cfg),
    .rst_n_in(rst_mc_n | rst_cfg_n),
    .test_mode(test_mode),
    .rst(both_low)
  );

  always_ff @(posedge clk_cfg) begin
    init_delay <= {init_delay[INIT_STAGES-2:0], both_low};
    mux_init <= both_low && (&init_delay);
  end

endmodule
