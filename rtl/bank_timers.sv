module bank_timers
  import yerres_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  timing_set_t timing,
  input  logic timing_valid,
  input  logic freeze,
  input  logic rescale_up,
  input  logic rescale_down,
  input  issue_select_t issue_select,
  input  logic [BANK_W-1:0] issue_bank,
  input  logic [ROW_W-1:0] issue_row,
  output logic [NUM_BANKS-1:0] open_valid,
  output logic [NUM_BANKS-1:0][ROW_W-1:0] open_row,
  output logic [NUM_BANKS-1:0] act_ok,
  output logic [NUM_BANKS-1:0] rd_ok,
  output logic [NUM_BANKS-1:0] wr_ok,
  output logic [NUM_BANKS-1:0] pre_ok,
  output logic prea_pending,
  output logic prea_ok
);

  // a field in half ticks needs 9 bits, a sum of three fields 11
  localparam int SHORT_W = 9;
  localparam int LONG_W = 11;

  function automatic logic [LONG_W-1:0] to_ticks(input logic [LONG_W-1:0] cycles, input logic half);
    return half ? cycles << 1 : cycles;
  endfunction

  function automatic logic [LONG_W-1:0] larger(input logic [LONG_W-1:0] first, input logic [LONG_W-1:0] second);
    return (first > second) ? first : second;
  endfunction

  logic started;
  logic start;
  logic started_next;

  // the start value takes two cycles to follow a new timing set, so the start waits a cycle for it
  logic timing_seen;

  always_ff @(posedge clk) begin
    if (rst)
      timing_seen <= 1'b0;
    else
      timing_seen <= timing_valid;
  end

  assign start = timing_seen && !started;
  assign started_next = started || timing_seen;

  // rescale
  logic half_tick;
  logic half_tick_next;
  logic double_count;

  assign half_tick_next = freeze ? ((half_tick || rescale_down) && !rescale_up) : half_tick;
  assign double_count = freeze && rescale_up && !half_tick;

  // issue by type
  logic issue_act;
  logic issue_rd;
  logic issue_wr;
  logic issue_pre;
  logic issue_prea;
  logic issue_refresh;
  logic issue_column;
  logic issue_act_class;
  logic [NUM_BANKS-1:0] act_banks;
  logic [NUM_BANKS-1:0] rd_banks;
  logic [NUM_BANKS-1:0] wr_banks;
  logic [NUM_BANKS-1:0] pre_banks;
  logic [NUM_BANKS-1:0] refresh_banks;
  logic [NUM_GROUPS-1:0] column_groups;
  logic [NUM_GROUPS-1:0] wr_groups;
  logic [NUM_GROUPS-1:0] act_class_groups;

  assign issue_act = !freeze && issue_select.activate;
  assign issue_rd = !freeze && issue_select.read;
  assign issue_wr = !freeze && issue_select.write;
  assign issue_pre = !freeze && issue_select.precharge;
  assign issue_prea = !freeze && issue_select.precharge_all;
  assign issue_refresh = !freeze && issue_select.refresh;
  assign issue_column = issue_rd || issue_wr;
  assign issue_act_class = issue_act || issue_refresh;

  assign act_banks = issue_select.activate_banks & {NUM_BANKS{!freeze}};
  assign rd_banks = issue_select.read_banks & {NUM_BANKS{!freeze}};
  assign wr_banks = issue_select.write_banks & {NUM_BANKS{!freeze}};
  assign pre_banks = issue_select.precharge_banks & {NUM_BANKS{!freeze}};
  assign refresh_banks = issue_select.refresh_banks & {NUM_BANKS{!freeze}};

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group_select
    assign column_groups[g] = |(rd_banks[4*g +: 4] | wr_banks[4*g +: 4]);
    assign wr_groups[g] = |wr_banks[4*g +: 4];
    assign act_class_groups[g] = |(act_banks[4*g +: 4] | refresh_banks[4*g +: 4]);
  end

  // the command taken at the previous edge, which the counters apply in this cycle
  logic last_start;
  logic last_act;
  logic last_rd;
  logic last_wr;
  logic last_pre;
  logic last_prea;
  logic last_refresh;
  logic last_column;
  logic last_act_class;
  logic [BANK_W-1:0] last_bank;
  logic [NUM_BANKS-1:0] last_bank_select;
  logic [NUM_GROUPS-1:0] last_group_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_start <= 1'b0;
      last_act <= 1'b0;
      last_rd <= 1'b0;
      last_wr <= 1'b0;
      last_pre <= 1'b0;
      last_prea <= 1'b0;
      last_refresh <= 1'b0;
    end else begin
      last_start <= start;
      last_act <= issue_act;
      last_rd <= issue_rd;
      last_wr <= issue_wr;
      last_pre <= issue_pre;
      last_prea <= issue_prea;
      last_refresh <= issue_refresh;
    end
  end

  always_ff @(posedge clk) begin
    last_bank <= issue_bank;
  end

  assign last_column = last_rd || last_wr;
  assign last_act_class = last_act || last_refresh;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_last_bank_select
    assign last_bank_select[b] = last_bank == BANK_W'(b);
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_last_group_select
    assign last_group_select[g] = last_bank[3:2] == 2'(g);
  end

  // sums of three fields and the start value, in cycles
  logic [LONG_W-1:0] write_latency;
  logic [LONG_W-1:0] recovery;
  logic [LONG_W-1:0] turn_long;
  logic [LONG_W-1:0] turn_short;

  assign write_latency = LONG_W'(timing.wl) + LONG_W'(timing.bl);
  assign recovery = write_latency + LONG_W'(timing.wr);
  assign turn_long = write_latency + LONG_W'(timing.wtr_l);
  assign turn_short = write_latency + LONG_W'(timing.wtr_s);

  // the reset clears every timer, so the start covers the longest distance of the set, tRCD and tRP
  // apart, which the PREA and the first activates keep anyway. it is a maximum of eleven terms, so
  // it is taken in two registered steps.
  logic [LONG_W-1:0] start_bank;
  logic [LONG_W-1:0] start_column;
  logic [LONG_W-1:0] start_row;

  always_ff @(posedge clk) begin
    start_bank <= larger(larger(LONG_W'(timing.ras), LONG_W'(timing.rc)), larger(LONG_W'(timing.rtp), LONG_W'(timing.rfcpb)));
    start_row <= larger(larger(LONG_W'(timing.rrd_l), LONG_W'(timing.rrd_s)), LONG_W'(timing.faw));
    start_column <= larger(larger(larger(LONG_W'(timing.ccd_l), LONG_W'(timing.ccd_s)), LONG_W'(timing.rtw)),
                           larger(recovery, larger(turn_long, turn_short)));
  end

  // the counters apply a load one cycle late, so they take the timing of the cycle that issued it
  timing_set_t load_timing;
  logic [LONG_W-1:0] load_recovery;
  logic [LONG_W-1:0] load_turn_long;
  logic [LONG_W-1:0] load_turn_short;
  logic [LONG_W-1:0] load_start;

  always_ff @(posedge clk) begin
    load_timing <= timing;
    load_recovery <= recovery;
    load_turn_long <= turn_long;
    load_turn_short <= turn_short;
    load_start <= larger(start_bank, larger(start_column, start_row));
  end

  // timing in ticks
  logic [SHORT_W-1:0] rcd_ticks;
  logic [SHORT_W-1:0] rp_ticks;
  logic [SHORT_W-1:0] ras_ticks;
  logic [SHORT_W-1:0] rc_ticks;
  logic [SHORT_W-1:0] rtp_ticks;
  logic [SHORT_W-1:0] ccd_l_ticks;
  logic [SHORT_W-1:0] ccd_s_ticks;
  logic [SHORT_W-1:0] rrd_l_ticks;
  logic [SHORT_W-1:0] rrd_s_ticks;
  logic [SHORT_W-1:0] rtw_ticks;
  logic [SHORT_W-1:0] faw_ticks;
  logic [SHORT_W-1:0] rfcpb_ticks;
  logic [LONG_W-1:0] recovery_ticks;
  logic [LONG_W-1:0] turn_long_ticks;
  logic [LONG_W-1:0] turn_short_ticks;
  logic [LONG_W-1:0] start_ticks;

  assign rcd_ticks = SHORT_W'(to_ticks(LONG_W'(load_timing.rcd), half_tick));
  assign rp_ticks = SHORT_W'(to_ticks(LONG_W'(load_timing.rp), half_tick));
  assign ras_ticks = SHORT_W'(to_ticks(LONG_W'(load_timing.ras), half_tick));
  assign rc_ticks = SHORT_W'(to_ticks(LONG_W'(load_timing.rc), half_tick));
  assign rtp_ticks = SHORT_W'(to_ticks(LONG_W'(load_timing.rtp), half_tick));
  assign ccd_l_ticks = SHORT_W'(to_ticks(LONG_W'(load_timing.ccd_l), half_tick));
  assign ccd_s_ticks = SHORT_W'(to_ticks(LONG_W'(load_timing.ccd_s), half_tick));
  assign rrd_l_ticks = SHORT_W'(to_ticks(LONG_W'(load_timing.rrd_l), half_tick));
  assign rrd_s_ticks = SHORT_W'(to_ticks(LONG_W'(load_timing.rrd_s), half_tick));
  assign rtw_ticks = SHORT_W'(to_ticks(LONG_W'(load_timing.rtw), half_tick));
  assign faw_ticks = SHORT_W'(to_ticks(LONG_W'(load_timing.faw), half_tick));
  assign rfcpb_ticks = SHORT_W'(to_ticks(LONG_W'(load_timing.rfcpb), half_tick));
  assign recovery_ticks = to_ticks(load_recovery, half_tick);
  assign turn_long_ticks = to_ticks(load_turn_long, half_tick);
  assign turn_short_ticks = to_ticks(load_turn_short, half_tick);
  assign start_ticks = to_ticks(load_start, half_tick);

  // a load expires at once only for a one-cycle value, and a sum of three fields never does
  logic rcd_one;
  logic rp_one;
  logic ras_one;
  logic rc_one;
  logic rtp_one;
  logic ccd_l_one;
  logic ccd_s_one;
  logic rrd_l_one;
  logic rrd_s_one;
  logic rtw_one;
  logic faw_one;
  logic rfcpb_one;

  assign rcd_one = timing.rcd <= 8'd1;
  assign rp_one = timing.rp <= 8'd1;
  assign ras_one = timing.ras <= 8'd1;
  assign rc_one = timing.rc <= 8'd1;
  assign rtp_one = timing.rtp <= 8'd1;
  assign ccd_l_one = timing.ccd_l <= 8'd1;
  assign ccd_s_one = timing.ccd_s <= 8'd1;
  assign rrd_l_one = timing.rrd_l <= 8'd1;
  assign rrd_s_one = timing.rrd_s <= 8'd1;
  assign rtw_one = timing.rtw <= 8'd1;
  assign faw_one = timing.faw <= 8'd1;
  assign rfcpb_one = timing.rfcpb <= 8'd1;

  // every bank's precharge and activate timers start together, so one counter holds the start
  logic start_next;

  down_counter #(.WIDTH(LONG_W), .LOADS(1)) u_start (
    .clk(clk),
    .rst(rst),
    .freeze(freeze),
    .double_count(double_count),
    .half_tick(half_tick),
    .half_tick_next(half_tick_next),
    .load(start),
    .load_expired(1'b0),
    .last_load(last_start),
    .last_count(start_ticks),
    .held(),
    .count_hold(),
    .expired(),
    .hold_expired(),
    .expired_next(start_next)
  );

  // channel timers
  logic channel_column_next;
  logic [LONG_W-1:0] channel_read_held;
  logic channel_read_next;
  logic [SHORT_W-1:0] channel_write_held;
  logic channel_write_hold_expired;
  logic channel_write_next;
  logic channel_act_next;

  down_counter #(.WIDTH(SHORT_W), .LOADS(1)) u_channel_column (
    .clk(clk),
    .rst(rst),
    .freeze(freeze),
    .double_count(double_count),
    .half_tick(half_tick),
    .half_tick_next(half_tick_next),
    .load(issue_column),
    .load_expired(ccd_s_one),
    .last_load(last_column),
    .last_count(ccd_s_ticks),
    .held(),
    .count_hold(),
    .expired(),
    .hold_expired(),
    .expired_next(channel_column_next)
  );

  down_counter #(.WIDTH(LONG_W), .LOADS(1)) u_channel_read (
    .clk(clk),
    .rst(rst),
    .freeze(freeze),
    .double_count(double_count),
    .half_tick(half_tick),
    .half_tick_next(half_tick_next),
    .load(issue_wr),
    .load_expired(1'b0),
    .last_load(last_wr),
    .last_count(larger(channel_read_held, turn_short_ticks)),
    .held(channel_read_held),
    .count_hold(),
    .expired(),
    .hold_expired(),
    .expired_next(channel_read_next)
  );

  down_counter #(.WIDTH(SHORT_W), .LOADS(1)) u_channel_write (
    .clk(clk),
    .rst(rst),
    .freeze(freeze),
    .double_count(double_count),
    .half_tick(half_tick),
    .half_tick_next(half_tick_next),
    .load(issue_rd),
    .load_expired(channel_write_hold_expired && rtw_one),
    .last_load(last_rd),
    .last_count(SHORT_W'(larger(LONG_W'(channel_write_held), LONG_W'(rtw_ticks)))),
    .held(channel_write_held),
    .count_hold(),
    .expired(),
    .hold_expired(channel_write_hold_expired),
    .expired_next(channel_write_next)
  );

  down_counter #(.WIDTH(SHORT_W), .LOADS(1)) u_channel_act (
    .clk(clk),
    .rst(rst),
    .freeze(freeze),
    .double_count(double_count),
    .half_tick(half_tick),
    .half_tick_next(half_tick_next),
    .load(issue_act_class),
    .load_expired(rrd_s_one),
    .last_load(last_act_class),
    .last_count(rrd_s_ticks),
    .held(),
    .count_hold(),
    .expired(),
    .hold_expired(),
    .expired_next(channel_act_next)
  );

  // four-activate window, one counter per activate, newest first
  logic [3:0][SHORT_W-1:0] window_held;
  logic [3:0] window_hold_expired;
  logic [3:0] window_next;

  for (genvar i = 0; i < 4; i++) begin : g_window
    logic [SHORT_W-1:0] shift_count;
    logic shift_expired;

    if (i == 0) begin : g_newest
      assign shift_count = faw_ticks;
      assign shift_expired = faw_one;
    end else begin : g_older
      assign shift_count = window_held[i-1];
      assign shift_expired = window_hold_expired[i-1];
    end

    down_counter #(.WIDTH(SHORT_W), .LOADS(1)) u_window (
      .clk(clk),
      .rst(rst),
      .freeze(freeze),
      .double_count(double_count),
      .half_tick(half_tick),
      .half_tick_next(half_tick_next),
      .load(issue_act_class),
      .load_expired(shift_expired),
      .last_load(last_act_class),
      .last_count(shift_count),
      .held(window_held[i]),
      .count_hold(),
      .expired(),
      .hold_expired(window_hold_expired[i]),
      .expired_next(window_next[i])
    );
  end

  // group timers
  logic [NUM_GROUPS-1:0] group_column_next;
  logic [NUM_GROUPS-1:0] group_read_next;
  logic [NUM_GROUPS-1:0] group_act_next;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic [LONG_W-1:0] read_held;

    down_counter #(.WIDTH(SHORT_W), .LOADS(1)) u_column (
      .clk(clk),
      .rst(rst),
      .freeze(freeze),
      .double_count(double_count),
      .half_tick(half_tick),
      .half_tick_next(half_tick_next),
      .load(column_groups[g]),
      .load_expired(ccd_l_one),
      .last_load(last_column && last_group_select[g]),
      .last_count(ccd_l_ticks),
      .held(),
      .count_hold(),
      .expired(),
      .hold_expired(),
      .expired_next(group_column_next[g])
    );

    down_counter #(.WIDTH(LONG_W), .LOADS(1)) u_read (
      .clk(clk),
      .rst(rst),
      .freeze(freeze),
      .double_count(double_count),
      .half_tick(half_tick),
      .half_tick_next(half_tick_next),
      .load(wr_groups[g]),
      .load_expired(1'b0),
      .last_load(last_wr && last_group_select[g]),
      .last_count(larger(read_held, turn_long_ticks)),
      .held(read_held),
      .count_hold(),
      .expired(),
      .hold_expired(),
      .expired_next(group_read_next[g])
    );

    down_counter #(.WIDTH(SHORT_W), .LOADS(1)) u_act (
      .clk(clk),
      .rst(rst),
      .freeze(freeze),
      .double_count(double_count),
      .half_tick(half_tick),
      .half_tick_next(half_tick_next),
      .load(act_class_groups[g]),
      .load_expired(rrd_l_one),
      .last_load(last_act_class && last_group_select[g]),
      .last_count(rrd_l_ticks),
      .held(),
      .count_hold(),
      .expired(),
      .hold_expired(),
      .expired_next(group_act_next[g])
    );
  end

  // bank timers
  logic prea_pending_next;
  logic [NUM_BANKS-1:0] open_next;
  logic [NUM_BANKS-1:0] act_ok_next;
  logic [NUM_BANKS-1:0] rd_ok_next;
  logic [NUM_BANKS-1:0] wr_ok_next;
  logic [NUM_BANKS-1:0] pre_ok_next;

  assign prea_pending_next = prea_pending && !issue_prea;

  // an activate or refresh finds its bank's precharge counter expired, so only the command type matters here
  logic [NUM_BANKS-1:0] precharge_hold_expired;
  logic precharge_all_expired;
  logic prea_ok_next;

  assign precharge_all_expired = started_next && start_next && (&precharge_hold_expired);
  assign prea_ok_next = precharge_all_expired && !issue_wr && !(issue_rd && !rtp_one) && !(issue_act && !ras_one) && !(issue_refresh && !rfcpb_one);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    localparam int GROUP = b / 4;

    logic act_here;
    logic rd_here;
    logic wr_here;
    logic refresh_here;
    logic close_here;
    logic last_act_here;
    logic last_rd_here;
    logic last_wr_here;
    logic last_refresh_here;
    logic last_close_here;
    logic activate_next;
    logic column_next;
    logic precharge_next;
    logic [LONG_W-1:0] precharge_held;

    assign act_here = act_banks[b];
    assign rd_here = rd_banks[b];
    assign wr_here = wr_banks[b];
    assign refresh_here = refresh_banks[b];
    assign close_here = pre_banks[b] || issue_prea;
    assign last_act_here = last_act && last_bank_select[b];
    assign last_rd_here = last_rd && last_bank_select[b];
    assign last_wr_here = last_wr && last_bank_select[b];
    assign last_refresh_here = last_refresh && last_bank_select[b];
    assign last_close_here = (last_pre && last_bank_select[b]) || last_prea;

    // tRC and tRFCpb, which an activate or refresh always finds expired
    down_counter #(.WIDTH(SHORT_W), .LOADS(2)) u_activate (
      .clk(clk),
      .rst(rst),
      .freeze(freeze),
      .double_count(double_count),
      .half_tick(half_tick),
      .half_tick_next(half_tick_next),
      .load({act_here, refresh_here}),
      .load_expired({rc_one, rfcpb_one}),
      .last_load({last_act_here, last_refresh_here}),
      .last_count({rc_ticks, rfcpb_ticks}),
      .held(),
      .count_hold(),
      .expired(),
      .hold_expired(),
      .expired_next(activate_next)
    );

    // tRCD while the bank is open, tRP while it is closed
    down_counter #(.WIDTH(SHORT_W), .LOADS(2)) u_column (
      .clk(clk),
      .rst(rst),
      .freeze(freeze),
      .double_count(double_count),
      .half_tick(half_tick),
      .half_tick_next(half_tick_next),
      .load({act_here, close_here}),
      .load_expired({rcd_one, rp_one}),
      .last_load({last_act_here, last_close_here}),
      .last_count({rcd_ticks, rp_ticks}),
      .held(),
      .count_hold(),
      .expired(),
      .hold_expired(),
      .expired_next(column_next)
    );

    // tRAS, tRTP, WL + BL + tWR and tRFCpb, where a read or write keeps a longer running count
    down_counter #(.WIDTH(LONG_W), .LOADS(4)) u_precharge (
      .clk(clk),
      .rst(rst),
      .freeze(freeze),
      .double_count(double_count),
      .half_tick(half_tick),
      .half_tick_next(half_tick_next),
      .load({act_here, rd_here, wr_here, refresh_here}),
      .load_expired({ras_one, precharge_hold_expired[b] && rtp_one, 1'b0, rfcpb_one}),
      .last_load({last_act_here, last_rd_here, last_wr_here, last_refresh_here}),
      .last_count({LONG_W'(ras_ticks), larger(precharge_held, LONG_W'(rtp_ticks)), larger(precharge_held, recovery_ticks), LONG_W'(rfcpb_ticks)}),
      .held(precharge_held),
      .count_hold(),
      .expired(),
      .hold_expired(precharge_hold_expired[b]),
      .expired_next(precharge_next)
    );

    assign open_next[b] = act_here || (open_valid[b] && !close_here);
    assign act_ok_next[b] = !open_next[b] && !prea_pending_next && activate_next && column_next && group_act_next[GROUP] && channel_act_next && window_next[3];
    assign rd_ok_next[b] = open_next[b] && column_next && group_column_next[GROUP] && group_read_next[GROUP] && channel_column_next && channel_read_next;
    assign wr_ok_next[b] = open_next[b] && column_next && group_column_next[GROUP] && channel_column_next && channel_write_next;
    assign pre_ok_next[b] = open_next[b] && precharge_next;

    always_ff @(posedge clk) begin
      if (act_here)
        open_row[b] <= issue_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      half_tick <= 1'b0;
      open_valid <= '0;
      act_ok <= '0;
      rd_ok <= '0;
      wr_ok <= '0;
      pre_ok <= '0;
      prea_pending <= 1'b1;
      prea_ok <= 1'b0;
    end else begin
      started <= started_next;
      half_tick <= half_tick_next;
      open_valid <= open_next;
      act_ok <= act_ok_next;
      rd_ok <= rd_ok_next;
      wr_ok <= wr_ok_next;
      pre_ok <= pre_ok_next;
      prea_pending <= prea_pending_next;
      prea_ok <= prea_ok_next;
    end
  end

endmodule
