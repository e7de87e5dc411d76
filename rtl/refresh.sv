module refresh
  import yerres_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic timing_valid,
  input  logic [15:0] refi,
  input  logic refresh_en,
  input  logic rfm_en,
  input  logic [7:0] raa_imt,
  input  logic [7:0] raa_mmt,
  input  logic freeze,
  input  logic rescale_up,
  input  logic rescale_down,
  input  issue_select_t issue_select,
  output logic [NUM_BANKS-1:0] ref_due,
  output logic [NUM_BANKS-1:0] ref_urgent,
  output logic [NUM_BANKS-1:0] rfm_due,
  output logic [NUM_BANKS-1:0] rfm_urgent
);

  localparam logic [3:0] MAX_DEBT = 4'd8;
  localparam logic [3:0] URGENT_DEBT = 4'd7;

  logic started;
  logic start;
  logic management_on;

  assign start = timing_valid && !started;
  assign management_on = rfm_en && (started || timing_valid);

  // issue by type
  logic [NUM_BANKS-1:0] act_banks;
  logic [NUM_BANKS-1:0] refpb_banks;
  logic [NUM_BANKS-1:0] management_banks;

  assign act_banks = issue_select.activate_banks & {NUM_BANKS{!freeze}};
  assign refpb_banks = issue_select.refresh_banks & {NUM_BANKS{!freeze && issue_select.refpb}};
  assign management_banks = issue_select.refresh_banks & {NUM_BANKS{!freeze}};

  // rescale
  logic half_tick;
  logic half_tick_next;
  logic double_count;

  assign half_tick_next = freeze ? ((half_tick || rescale_down) && !rescale_up) : half_tick;
  assign double_count = freeze && rescale_up && !half_tick;

  // refresh interval
  logic [15:0] load_refi;
  logic [16:0] reload_ticks;
  logic [16:0] refi_ticks;
  logic [16:0] interval_hold;
  logic interval_expired;
  logic interval_load;
  logic last_interval_load;
  logic accrue;
  logic [BANK_W-1:0] pointer;
  logic rotate;
  logic grace;

  assign reload_ticks = half_tick ? {load_refi, 1'b0} : {1'b0, load_refi};
  assign refi_ticks = half_tick ? {refi, 1'b0} : {1'b0, refi};

  // a shorter interval from a shadow load takes effect at once rather than after the running one
  assign interval_load = start || (started && !freeze && (interval_expired || interval_hold > refi_ticks));
  assign rotate = started && !freeze && refresh_en && interval_expired;
  assign accrue = rotate && !grace;

  down_counter #(.WIDTH(17), .LOADS(1)) u_interval (
    .clk(clk),
    .rst(rst),
    .freeze(freeze),
    .double_count(double_count),
    .half_tick(half_tick),
    .half_tick_next(half_tick_next),
    .load(interval_load),
    .load_expired(refi <= 16'd1),
    .last_load(last_interval_load),
    .last_count(reload_ticks),
    .held(),
    .count_hold(interval_hold),
    .expired(interval_expired),
    .hold_expired(),
    .expired_next()
  );

  // every bank starts at the full debt after a reset, so no debt accrues during the first rotation
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      grace <= 1'b1;
      last_interval_load <= 1'b0;
    end else begin
      if (rotate)
        pointer <= pointer + 1'b1;
      if (rotate && pointer == '1)
        grace <= 1'b0;
      last_interval_load <= interval_load;
    end
  end

  // the reload is applied one cycle late with the interval of the cycle that took it
  always_ff @(posedge clk) begin
    load_refi <= refi;
  end

  // thresholds after an activate and after a refresh management command
  logic [7:0] imt_less;
  logic [7:0] mmt_less;
  logic [8:0] imt_twice;
  logic [8:0] imt_mmt;
  logic mmt_zero;
  logic start_due;

  assign imt_less = raa_imt - (raa_imt != '0);
  assign mmt_less = raa_mmt - (raa_mmt != '0);
  assign imt_twice = {raa_imt, 1'b0};
  assign imt_mmt = raa_imt + raa_mmt;
  assign mmt_zero = raa_mmt == '0;
  assign start_due = raa_mmt >= raa_imt;

  // per-bank debt and activation count
  logic [NUM_BANKS-1:0] ref_due_next;
  logic [NUM_BANKS-1:0] ref_urgent_next;
  logic [NUM_BANKS-1:0] rfm_due_next;
  logic [NUM_BANKS-1:0] rfm_urgent_next;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [3:0] debt;
    logic [3:0] debt_hold;
    logic [3:0] debt_paid;
    logic [3:0] debt_next;
    logic [7:0] activations;
    logic [7:0] activations_hold;
    logic [7:0] activations_up;
    logic [7:0] activations_paid;
    logic [7:0] activations_next;
    logic accrue_here;
    logic act_here;
    logic refpb_here;
    logic management_here;
    logic due_hold;
    logic due_up;
    logic due_paid;
    logic urgent_hold;
    logic urgent_up;
    logic urgent_paid;

    assign accrue_here = accrue && pointer == BANK_W'(b);
    assign act_here = act_banks[b];
    assign refpb_here = refpb_banks[b];
    assign management_here = management_banks[b];

    always_comb begin
      if (start)
        debt_hold = MAX_DEBT;
      else if (accrue_here && debt != MAX_DEBT)
        debt_hold = debt + 1'b1;
      else
        debt_hold = debt;
    end

    assign debt_paid = ((debt == '0) ? debt : debt - 1'b1) + accrue_here;
    assign debt_next = refpb_here ? debt_paid : debt_hold;

    assign activations_hold = start ? raa_mmt : activations;
    assign activations_up = (activations == 8'hFF) ? activations : activations + 1'b1;
    assign activations_paid = (activations > raa_imt) ? activations - raa_imt : '0;

    always_comb begin
      if (act_here)
        activations_next = activations_up;
      else if (management_here)
        activations_next = activations_paid;
      else
        activations_next = activations_hold;
    end

    // flags of each alternative from the registered count, so that the late issue only selects
    assign due_hold = start ? start_due : activations >= raa_imt;
    assign urgent_hold = start || activations >= raa_mmt;
    assign due_up = activations >= imt_less;
    assign urgent_up = activations >= mmt_less;
    assign due_paid = {1'b0, activations} >= imt_twice;
    assign urgent_paid = mmt_zero || {1'b0, activations} >= imt_mmt;

    assign ref_due_next[b] = refpb_here ? (debt_paid != '0) : (debt_hold != '0);
    assign ref_urgent_next[b] = refpb_here ? (debt_paid >= URGENT_DEBT) : (debt_hold >= URGENT_DEBT);
    assign rfm_due_next[b] = management_on && (act_here ? due_up : (management_here ? due_paid : due_hold));
    assign rfm_urgent_next[b] = management_on && (act_here ? urgent_up : (management_here ? urgent_paid : urgent_hold));

    always_ff @(posedge clk) begin
      if (rst) begin
        debt <= '0;
        activations <= '0;
      end else begin
        debt <= debt_next;
        activations <= activations_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      half_tick <= 1'b0;
      ref_due <= '0;
      ref_urgent <= '0;
      rfm_due <= '0;
      rfm_urgent <= '0;
    end else begin
      started <= started || timing_valid;
      half_tick <= half_tick_next;
      ref_due <= ref_due_next;
      ref_urgent <= ref_urgent_next;
      rfm_due <= rfm_due_next;
      rfm_urgent <= rfm_urgent_next;
    end
  end

endmodule
