module dram_checker;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_log::*;
  import yerres_tb_pkg::*;

  localparam int RING = 16;
  localparam int RULES = 20;

  typedef struct {
    longint t;
    int epoch;
    bit mode;
    bit valid;
  } event_t;

  // shadow sets in force, by epoch
  words_t shadow [RING];
  int cycles [RING][2][RULES];
  int interval_cycles [RING][2];
  int announced;
  int settled;

  bit mode;
  bit quiet;
  bit expect_prea;
  bit target_written;
  longint switch_request_ps;

  // bank state
  bit open [16];
  logic [17:0] open_row [16];
  event_t act [16];
  event_t pre [16];
  event_t rd [16];
  event_t wr [16];
  event_t refresh [16];
  event_t row_command [16];
  event_t bank_change [16];
  event_t column_in_group [4];
  event_t write_in_group [4];
  event_t last_read;
  event_t last_precharge;
  event_t last_column;
  event_t window [$];

  // refresh and refresh management
  bit deadline_on;
  longint deadline_ps [16];
  longint last_refresh_ps [16];
  real credit [16];
  longint credit_ps [16];
  int post_reset_owed [16];
  int raa [16];
  bit rfm_owed [16];
  longint refreshes [16];
  longint managements [16];
  longint precharges [16];
  longint refreshes_at_restart [16];
  int refreshed_bank;
  longint restart_ps;

  // rate switch gap
  bit gap_open;
  longint gap_reference_ps;
  longint worst_gap_ps;
  int switches;

  // counts
  longint commands [16];
  longint column_commands;

  function automatic event_t stamp(longint t);
    event_t e;
    e.t = t;
    e.epoch = settled;
    e.mode = mode;
    e.valid = 1'b1;
    return e;
  endfunction

  // required distance after an event, the smallest over the sets in force since
  function automatic longint required_ps(event_t e, rule_t rule);
    int best = cycles[e.epoch % RING][e.mode][rule];
    int first = e.epoch;
    if (announced - first >= RING)
      first = announced - RING + 1;
    for (int n = first; n <= announced; n++)
      if (cycles[n % RING][e.mode][rule] < best)
        best = cycles[n % RING][e.mode][rule];
    return longint'(best) * mode_period_ps(e.mode);
  endfunction

  function automatic void check_after(event_t e, rule_t rule, longint t, string what);
    longint need;
    if (!e.valid)
      return;
    need = required_ps(e, rule);
    if (t - e.t < need)
      fail("DRAM timing", $sformatf("%s %0.3f ns after its reference at %0.3f ns, %s needs %0.3f ns",
                                     what, (t - e.t) / 1000.0, e.t / 1000.0, rule_name(rule), need / 1000.0));
  endfunction

  // windows for values that change at an APPLY
  function automatic int newest() ; return announced % RING; endfunction
  function automatic int oldest() ; return settled % RING; endfunction

  function automatic bit any_ref_en();
    return shadow[newest()][R_CTRL][0] || shadow[oldest()][R_CTRL][0];
  endfunction

  function automatic bit all_ref_en();
    return shadow[newest()][R_CTRL][0] && shadow[oldest()][R_CTRL][0];
  endfunction

  function automatic bit any_rfm_en();
    return shadow[newest()][R_CTRL][1] || shadow[oldest()][R_CTRL][1];
  endfunction

  function automatic bit all_rfm_en();
    return shadow[newest()][R_CTRL][1] && shadow[oldest()][R_CTRL][1];
  endfunction

  function automatic int imt_low();
    int a = int'(shadow[newest()][R_RFM][7:0]);
    int b = int'(shadow[oldest()][R_RFM][7:0]);
    return a < b ? a : b;
  endfunction

  function automatic int imt_high();
    int a = int'(shadow[newest()][R_RFM][7:0]);
    int b = int'(shadow[oldest()][R_RFM][7:0]);
    return a > b ? a : b;
  endfunction

  function automatic int mmt_low();
    int a = int'(shadow[newest()][R_RFM][15:8]);
    int b = int'(shadow[oldest()][R_RFM][15:8]);
    return a < b ? a : b;
  endfunction

  function automatic int mmt_high();
    int a = int'(shadow[newest()][R_RFM][15:8]);
    int b = int'(shadow[oldest()][R_RFM][15:8]);
    return a > b ? a : b;
  endfunction

  function automatic longint interval_ps(int index, bit in_mode);
    return longint'(interval_cycles[index][in_mode]) * mode_period_ps(in_mode);
  endfunction

  function automatic longint short_interval_ps();
    longint a = interval_ps(newest(), mode);
    longint b = interval_ps(oldest(), mode);
    return a < b ? a : b;
  endfunction

  function automatic longint long_interval_ps();
    longint a = interval_ps(newest(), mode);
    longint b = interval_ps(oldest(), mode);
    return a > b ? a : b;
  endfunction

  // refresh debt accrues one per 16 intervals per bank
  function automatic void accrue(longint t);
    for (int b = 0; b < 16; b++) begin
      if (any_ref_en())
        credit[b] += real'(t - credit_ps[b]) / (16.0 * real'(short_interval_ps()));
      if (credit[b] > 9.0)
        credit[b] = 9.0;
      credit_ps[b] = t;
    end
  endfunction

  function automatic void extend_deadlines(longint t, longint interval);
    for (int b = 0; b < 16; b++)
      if (deadline_ps[b] < t + 144 * interval)
        deadline_ps[b] = t + 144 * interval;
  endfunction

  // the register file as the bench wrote it becomes a set in force
  function automatic void load_epoch(int index);
    shadow[index] = yerres_sched_tb.model;
    for (int m = 0; m < 2; m++) begin
      for (int r = 0; r < RULES; r++)
        cycles[index][m][r] = timing_cycles(shadow[index][(m ? R_TS1 : R_TS0) +: 6], shadow[index][R_MR4][2:0], 1'(m), rule_t'(r));
      interval_cycles[index][m] = refresh_interval(shadow[index][m ? R_TS1 + 5 : R_TS0 + 5], shadow[index][R_MR4][2:0]);
    end
  endfunction

  function automatic location_t locate(bit in_mode, logic [33:0] addr);
    int index = settled % RING;
    return map_address(shadow[index][in_mode ? R_MAP1_FIELDS : R_MAP0_FIELDS],
                       shadow[index][in_mode ? R_MAP1_HASH : R_MAP0_HASH], addr);
  endfunction

  function automatic logic [33:0] address_of(location_t location);
    int index = settled % RING;
    return address_for(shadow[index][mode ? R_MAP1_FIELDS : R_MAP0_FIELDS],
                       shadow[index][mode ? R_MAP1_HASH : R_MAP0_HASH], location, 34'({$urandom, $urandom}));
  endfunction

  // requests from the runs, served before the next command is judged
  bit announce_request;
  bit settle_request;
  bit restart_request;
  bit power_on_request;

  function automatic void service(longint t);
    if (power_on_request)
      power_on(t);
    if (announce_request)
      announce(t);
    if (settle_request)
      settle(t);
    if (restart_request)
      controller_restart(t, 1'b0);
    power_on_request = 1'b0;
    announce_request = 1'b0;
    settle_request = 1'b0;
    restart_request = 1'b0;
  endfunction

  // an APPLY has been written: either set may be in force until it settles
  function automatic void announce(longint t);
    bit was_on = all_ref_en();
    accrue(t);
    announced++;
    load_epoch(announced % RING);
    extend_deadlines(t, long_interval_ps());
    deadline_on = was_on && all_ref_en();
  endfunction

  function automatic void settle(longint t);
    bit was_on = all_ref_en();
    accrue(t);
    settled = announced;
    if (!was_on && all_ref_en()) begin
      for (int b = 0; b < 16; b++)
        credit[b] = 9.0;
      for (int b = 0; b < 16; b++)
        deadline_ps[b] = 0;
    end
    extend_deadlines(t, long_interval_ps());
    deadline_on = all_ref_en();
  endfunction

  function automatic void power_on(longint t);
    announced++;
    load_epoch(announced % RING);
    settled = announced;
    mode = 1'b0;
    for (int b = 0; b < 16; b++) begin
      deadline_ps[b] = 0;
      last_refresh_ps[b] = t;
    end
    controller_restart(t, 1'b1);
  endfunction

  // controller reset released: the shadows come from the register file
  function automatic void controller_restart(longint t, bit first);
    accrue(t);
    for (int b = 0; b < 16; b++) begin
      post_reset_owed[b] = 8;
      credit[b] = 8.0;
      credit_ps[b] = t;
      raa[b] = int'(shadow[newest()][R_RFM][15:8]);
      rfm_owed[b] = 1'b1;
    end
    if (first)
      extend_deadlines(t, long_interval_ps());
    deadline_on = all_ref_en();
    refreshes_at_restart = refreshes;
    restart_ps = t;
    expect_prea = 1'b1;
    quiet = 1'b0;
  endfunction

  function automatic void tick(longint t);
    if (!deadline_on)
      return;
    for (int b = 0; b < 16; b++)
      if (t > deadline_ps[b])
        fail("refresh", $sformatf("bank %0d has had no REFPB since %0.3f ns, past the limit of nine tREFI at %0.3f ns",
                                  b, last_refresh_ps[b] / 1000.0, deadline_ps[b] / 1000.0));
  endfunction

  function automatic void row_commands_common(longint t, logic [3:0] bank, string what);
    int group = int'(bank[3:2]);
    for (int b = 0; b < 16; b++)
      if (b != bank)
        check_after(row_command[b], b / 4 == group ? T_RRD_L : T_RRD_S, t, $sformatf("%s after a row command to bank %0d:", what, b));
    check_after(pre[bank], T_RP, t, what);
    check_after(refresh[bank], T_RFCPB, t, what);
    if (window.size() >= 4)
      check_after(window[window.size() - 4], T_FAW, t, {what, " (fifth in the window)"});
  endfunction

  function automatic void row_commands_update(longint t, logic [3:0] bank);
    row_command[bank] = stamp(t);
    window.push_back(stamp(t));
    if (window.size() > 4)
      void'(window.pop_front());
  endfunction

  function automatic void close_checks(longint t, int bank, string what);
    check_after(act[bank], T_RAS, t, what);
    check_after(rd[bank], T_RTP, t, what);
    check_after(wr[bank], T_WR_TO_PRE, t, what);
    check_after(refresh[bank], T_RFCPB, t, what);
  endfunction

  // a bank takes no command at the two pick edges after an activate, precharge or refresh
  function automatic void check_settled(longint t, int bank, string what);
    event_t e = bank_change[bank];
    if (e.valid && t - e.t < 3 * longint'(mode_period_ps(e.mode)))
      fail("bank state", $sformatf("%s %0.3f ns after an activate, precharge or refresh of the bank, inside its two idle pick edges",
                                   what, (t - e.t) / 1000.0));
  endfunction

  // an owed RFM that a closed, idle bank has not received
  function automatic int unserved_rfm();
    if (!all_rfm_en())
      return -1;
    for (int b = 0; b < 16; b++)
      if (!open[b] && raa[b] >= imt_high())
        return b;
    return -1;
  endfunction

  function automatic void note_precharge(longint t, int bank);
    precharges[bank]++;
    open[bank] = 1'b0;
    pre[bank] = stamp(t);
    last_precharge = stamp(t);
  endfunction

  function automatic void refresh_like(longint t, logic [3:0] bank, bit is_refresh);
    string what = $sformatf("%s bank %0d", pick(is_refresh, "REFPB", "RFM"), bank);
    if (open[bank])
      fail("bank state", {what, " to an open bank"});
    row_commands_common(t, bank, what);
    row_commands_update(t, bank);
    refresh[bank] = stamp(t);
    managements[bank]++;
    raa[bank] = raa[bank] > imt_high() ? raa[bank] - imt_high() : 0;
    if (is_refresh) begin
      refreshes[bank]++;
      refreshed_bank = int'(bank);
      if (!any_ref_en())
        fail("refresh", {what, " while CTRL.REF_EN is 0"});
      credit[bank] += real'(t - credit_ps[bank]) / (16.0 * real'(short_interval_ps()));
      credit_ps[bank] = t;
      if (credit[bank] > 9.0)
        credit[bank] = 9.0;
      credit[bank] -= 1.0;
      if (credit[bank] < -1.05)
        fail("refresh", {what, " that is not owed (refreshes come faster than the scaled interval)"});
      if (post_reset_owed[bank] > 0)
        post_reset_owed[bank]--;
      deadline_ps[bank] = t + 144 * long_interval_ps();
      last_refresh_ps[bank] = t;
    end else begin
      if (!any_rfm_en())
        fail("refresh management", {what, " while CTRL.RFM_EN is 0"});
      if (!rfm_owed[bank])
        fail("refresh management", $sformatf("%s that is not owed (RAA %0d, RAA_IMT %0d)", what, raa[bank], imt_low()));
      rfm_owed[bank] = raa[bank] >= imt_low() || raa[bank] >= mmt_low();
    end
  endfunction

  // one command on the bus, at the rising edge that launched it
  function automatic void command(longint t, logic [47:0] data);
    logic [3:0] op = data[47:44];
    logic [3:0] bank = data[41:38];
    logic [17:0] row = data[37:20];
    logic [5:0] column = data[19:14];
    int group = int'(bank[3:2]);
    string what = $sformatf("%s bank %0d", op_name(op), bank);

    if (quiet)
      fail("controller reset", $sformatf("%s issued while rst_mc_n holds the controller in reset", op_name(op)));
    if (expect_prea && op != OP_PREA)
      fail("controller reset", $sformatf("first command after the controller reset is %s, not PREA", op_name(op)));
    expect_prea = 1'b0;
    commands[op]++;
    if (op == OP_PREA) begin
      for (int b = 0; b < 16; b++)
        check_settled(t, b, "PREA");
    end else if (op != OP_MODE) begin
      check_settled(t, int'(bank), what);
    end
    if (op inside {OP_ACT, OP_PRE, OP_REFPB, OP_RFM})
      bank_change[bank] = stamp(t);
    else if (op == OP_PREA)
      for (int b = 0; b < 16; b++)
        bank_change[b] = stamp(t);

    if (gap_open && op != OP_MODE) begin
      gap_open = 1'b0;
      if (t - gap_reference_ps > worst_gap_ps)
        worst_gap_ps = t - gap_reference_ps;
      if (t - gap_reference_ps > 64 * 2500)
        fail("rate switch", $sformatf("first command in the new mode %0.3f ns after the last precharge, more than 64 clk_lo cycles",
                                      (t - gap_reference_ps) / 1000.0));
    end

    case (op)
      OP_ACT: begin
        if (open[bank])
          fail("bank state", {what, " to an open bank"});
        row_commands_common(t, bank, what);
        check_after(act[bank], T_RC, t, what);
        if (post_reset_owed[bank] >= 7 && all_ref_en())
          fail("controller reset", $sformatf("%s while the bank still owes %0d refreshes after the controller reset", what, post_reset_owed[bank]));
        raa[bank]++;
        if (all_rfm_en() && raa[bank] > mmt_high())
          fail("refresh management", $sformatf("%s takes the activation count to %0d, above RAA_MMT %0d", what, raa[bank], mmt_high()));
        // an RAA_MMT below RAA_IMT makes the RFM owed, and urgent, from RAA_MMT on
        if (raa[bank] >= imt_low() || raa[bank] >= mmt_low())
          rfm_owed[bank] = 1'b1;
        row_commands_update(t, bank);
        act[bank] = stamp(t);
        open[bank] = 1'b1;
        open_row[bank] = row;
      end
      OP_RD, OP_WR: begin
        if (!open[bank])
          fail("bank state", {what, " to a closed bank"});
        check_after(act[bank], T_RCD, t, what);
        for (int g = 0; g < 4; g++) begin
          check_after(column_in_group[g], g == group ? T_CCD_L : T_CCD_S, t, $sformatf("%s after a column command in group %0d:", what, g));
          if (op == OP_RD)
            check_after(write_in_group[g], g == group ? T_WR_TO_RD_L : T_WR_TO_RD_S, t, $sformatf("%s after WR in group %0d:", what, g));
        end
        if (op == OP_WR)
          check_after(last_read, T_RTW, t, {what, " after RD:"});
        column_in_group[group] = stamp(t);
        last_column = stamp(t);
        column_commands++;
        if (op == OP_RD) begin
          rd[bank] = stamp(t);
          last_read = stamp(t);
        end else begin
          wr[bank] = stamp(t);
          write_in_group[group] = stamp(t);
        end
      end
      OP_PRE: begin
        if (!open[bank])
          fail("bank state", {what, " to a closed bank"});
        close_checks(t, bank, what);
        note_precharge(t, bank);
      end
      OP_PREA: begin
        for (int b = 0; b < 16; b++)
          close_checks(t, b, $sformatf("PREA (bank %0d)", b));
        for (int b = 0; b < 16; b++)
          note_precharge(t, b);
      end
      OP_REFPB: refresh_like(t, bank, 1'b1);
      OP_RFM: refresh_like(t, bank, 1'b0);
      OP_MODE: begin
        for (int b = 0; b < 16; b++)
          if (open[b])
            fail("bank state", $sformatf("MODE while bank %0d is open", b));
        check_after(last_precharge, T_RP, t, "MODE after the last precharge:");
        if (data[0] == mode)
          fail("rate switch", $sformatf("MODE to the mode in force (%0d)", mode));
        if (!target_written && yerres_sched_tb.model[R_MODE][0] == mode)
          fail("rate switch", "MODE without a write of MODE.TARGET");
        target_written = 1'b0;
        accrue(t);
        mode = data[0];
        switches++;
        extend_deadlines(t, long_interval_ps());
        gap_reference_ps = t;
        if (last_precharge.valid && last_precharge.t > switch_request_ps)
          gap_reference_ps = last_precharge.t;
        else if (last_column.valid && last_column.t > switch_request_ps)
          gap_reference_ps = last_column.t;
        gap_open = yerres_sched_tb.board.outstanding() > 0;
      end
      default: fail("command bus", $sformatf("undefined opcode %0d", op));
    endcase
  endfunction

  function automatic void summary();
    note($sformatf("commands: ACT %0d, RD %0d, WR %0d, PRE %0d, PREA %0d, REFPB %0d, RFM %0d, MODE %0d",
                   commands[OP_ACT], commands[OP_RD], commands[OP_WR], commands[OP_PRE],
                   commands[OP_PREA], commands[OP_REFPB], commands[OP_RFM], commands[OP_MODE]));
  endfunction

endmodule
