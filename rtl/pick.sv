module pick
  import yerres_pkg::*;
#(
  parameter int INDEX_W = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic running,

  input  logic [NUM_BANKS-1:0] open_valid,
  input  logic [NUM_BANKS-1:0] act_ok,
  input  logic [NUM_BANKS-1:0] rd_ok,
  input  logic [NUM_BANKS-1:0] wr_ok,
  input  logic [NUM_BANKS-1:0] pre_ok,
  input  logic prea_pending,
  input  logic prea_ok,

  input  logic [NUM_BANKS-1:0] ref_due,
  input  logic [NUM_BANKS-1:0] ref_urgent,
  input  logic [NUM_BANKS-1:0] rfm_due,
  input  logic [NUM_BANKS-1:0] rfm_urgent,

  input  logic switch_stop,
  input  logic switch_close,
  input  logic switch_hold,
  input  logic mode_request,
  input  logic mode_target,

  input  logic [INDEX_W:0] write_occupancy,
  input  logic [5:0] wr_high,
  input  logic [5:0] wr_low,
  input  logic [5:0] issue_free,
  input  logic [5:0] completion_free,

  input  logic read_column_high,
  input  logic read_column_valid,
  input  logic [BANK_W-1:0] read_column_bank,
  input  logic [BANK_W-1:0] read_column_high_bank,
  input  logic [BANK_W-1:0] read_column_low_bank,
  input  logic read_activate_valid,
  input  logic [BANK_W-1:0] read_activate_bank,
  input  logic [ROW_W-1:0] read_activate_row,
  input  logic [NUM_BANKS-1:0] read_bank_keep,
  input  logic [NUM_BANKS-1:0] read_bank_miss,
  input  logic [NUM_BANKS-1:0] read_bank_aged_miss,
  input  logic [NUM_BANKS-1:0] read_bank_opener_waiting,

  input  logic write_column_high,
  input  logic write_column_valid,
  input  logic [BANK_W-1:0] write_column_bank,
  input  logic [BANK_W-1:0] write_column_high_bank,
  input  logic [BANK_W-1:0] write_column_low_bank,
  input  logic write_activate_valid,
  input  logic [BANK_W-1:0] write_activate_bank,
  input  logic [ROW_W-1:0] write_activate_row,
  input  logic [NUM_BANKS-1:0] write_bank_keep,
  input  logic [NUM_BANKS-1:0] write_bank_miss,
  input  logic [NUM_BANKS-1:0] write_bank_aged_miss,
  input  logic [NUM_BANKS-1:0] write_bank_opener_waiting,

  output logic [NUM_BANKS-1:0] read_column_ready,
  output logic [NUM_BANKS-1:0] write_column_ready,
  output logic [NUM_BANKS-1:0] activate_ready,
  output logic read_column_issue,
  output logic write_column_issue,
  output logic read_activate_issue,
  output logic write_activate_issue,

  output logic issue_valid,
  output logic [3:0] issue_op,
  output logic [BANK_W-1:0] issue_bank,
  output logic [ROW_W-1:0] issue_row,
  output issue_select_t issue_select,

  output logic issued_valid,
  output logic [3:0] issued_op,
  output logic [BANK_W-1:0] issued_bank,
  output logic [ROW_W-1:0] issued_row,
  output logic issued_write,
  output logic issued_target,

  output logic age_tick
);

  // column commands between the pick and the egress FIFO write, with one cycle of free-count lag
  localparam logic [5:0] EGRESS_RESERVE = 6'd2;

  function automatic logic [NUM_BANKS-1:0] lowest(input logic [NUM_BANKS-1:0] request);
    logic [NUM_BANKS-1:0] grant;
    grant = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (request[b])
        grant = NUM_BANKS'(1) << b;
    end
    return grant;
  endfunction

  function automatic logic [BANK_W-1:0] encode(input logic [NUM_BANKS-1:0] grant);
    logic [BANK_W-1:0] index;
    index = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      index = index | (BANK_W'(b) & {BANK_W{grant[b]}});
    return index;
  endfunction

  function automatic logic [NUM_BANKS-1:0] decode(input logic [BANK_W-1:0] index);
    return NUM_BANKS'(1) << index;
  endfunction

  // banks whose row-hit bits or summaries still lag an activate or precharge
  logic [NUM_BANKS-1:0] issued_banks;
  logic [NUM_BANKS-1:0] settle_first;
  logic [NUM_BANKS-1:0] settle_second;
  logic [NUM_BANKS-1:0] settle_third;
  logic [NUM_BANKS-1:0] settling;
  logic issued_row_command;
  logic issued_refresh;

  assign issued_row_command = issued_valid && (issued_op == OP_ACT || issued_op == OP_PRE || issued_op == OP_PREA);
  assign issued_refresh = issued_valid && (issued_op == OP_REFPB || issued_op == OP_RFM);
  assign issued_banks = (issued_op == OP_PREA) ? '1 : decode(issued_bank);
  assign settle_first = issued_row_command ? issued_banks : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_second <= '0;
      settle_third <= '0;
    end else begin
      settle_second <= settle_first;
      settle_third <= settle_second;
    end
  end

  assign settling = settle_first | settle_second | settle_third;

  // no command to a bank at the two pick edges after its activate, precharge or refresh
  logic [NUM_BANKS-1:0] busy_first;
  logic [NUM_BANKS-1:0] busy_second;
  logic [NUM_BANKS-1:0] idle_bank;

  assign busy_first = (issued_row_command || issued_refresh) ? issued_banks : '0;

  always_ff @(posedge clk) begin
    if (rst)
      busy_second <= '0;
    else
      busy_second <= busy_first;
  end

  assign idle_bank = ~(busy_first | busy_second);

  // banks marked for closing
  logic [NUM_BANKS-1:0] urgent;
  logic [NUM_BANKS-1:0] aged_miss;
  logic [NUM_BANKS-1:0] opener_waiting;
  logic [NUM_BANKS-1:0] mark_next;
  logic [NUM_BANKS-1:0] mark;

  assign urgent = ref_urgent | rfm_urgent;
  assign aged_miss = (read_bank_aged_miss | write_bank_aged_miss) & ~settling;
  assign opener_waiting = read_bank_opener_waiting | write_bank_opener_waiting;

  // an aged miss closes the row only once its opener has issued or while the opener waits on a
  // link. a bank has one opener at most, so the queues report only an unlinked one.
  assign mark_next = open_valid & (urgent | {NUM_BANKS{switch_close}} | (aged_miss & ~opener_waiting));

  always_ff @(posedge clk) begin
    if (rst)
      mark <= '0;
    else
      mark <= mark_next;
  end

  // activate holds: a bank with aged misses belongs to their queue, or when both queues have them
  // to the queue that did not open it last, so that the two take turns on it
  logic issued_activate;
  logic issued_precharge;
  logic issued_by_write;
  logic [NUM_BANKS-1:0] unused_banks;
  logic [NUM_BANKS-1:0] opened_by_write;
  logic [NUM_BANKS-1:0] write_holds;
  logic [NUM_BANKS-1:0] read_holds;

  assign issued_activate = issued_valid && issued_op == OP_ACT;
  assign issued_precharge = issued_valid && (issued_op == OP_PRE || issued_op == OP_PREA);

  // a row closed before its opener's column command (by an urgent refresh or refresh management
  // command) gives the turn back to the queue that opened it. Otherwise the activate that takes
  // the activation count to RAA_MMT would lose both its row and its turn every time.
  assign unused_banks = issued_banks & (read_bank_opener_waiting | write_bank_opener_waiting);

  always_ff @(posedge clk) begin
    if (rst)
      opened_by_write <= '0;
    else if (issued_activate)
      opened_by_write <= (opened_by_write & ~issued_banks) | (issued_banks & {NUM_BANKS{issued_by_write}});
    else if (issued_precharge)
      opened_by_write <= (opened_by_write & ~unused_banks) | (unused_banks & read_bank_opener_waiting);
  end

  assign write_holds = write_bank_aged_miss & (~read_bank_aged_miss | ~opened_by_write);
  assign read_holds = read_bank_aged_miss & (~write_bank_aged_miss | opened_by_write);

  // when both queues have a held bank ready, the banks of the queue not in turn are hidden from
  // both for the next cycle, so that the queue in turn cannot open them. the turn passes with its
  // activate.
  logic [NUM_BANKS-1:0] bank_ready;
  logic [NUM_BANKS-1:0] hidden;
  logic held_ready_both;
  logic write_turn;
  logic write_turn_next;
  logic write_held_ready;
  logic read_held_ready;

  // an urgent refresh blocks column commands at once, before its registered mark
  assign read_column_ready = rd_ok & ~mark & ~urgent;
  assign write_column_ready = wr_ok & ~mark & ~urgent;
  assign bank_ready = act_ok & ~urgent & idle_bank;
  assign activate_ready = bank_ready & ~hidden;

  // a queue with a held bank ready goes first, and its winner is then aged
  assign write_held_ready = |(write_holds & activate_ready);
  assign read_held_ready = |(read_holds & activate_ready);

  assign held_ready_both = (|(write_holds & bank_ready)) && (|(read_holds & bank_ready));
  assign write_turn_next = write_turn ^ (write_turn ? write_activate_issue : read_activate_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_turn <= 1'b0;
      hidden <= '0;
    end else begin
      write_turn <= write_turn_next;
      hidden <= !held_ready_both ? '0 : write_turn_next ? read_holds : write_holds;
    end
  end

  // write drain and egress room
  logic drain;
  logic egress_room;

  always_ff @(posedge clk) begin
    if (rst)
      drain <= 1'b0;
    else if (write_occupancy >= (INDEX_W + 1)'(wr_high))
      drain <= 1'b1;
    else if (write_occupancy <= (INDEX_W + 1)'(wr_low))
      drain <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      egress_room <= 1'b0;
    else
      egress_room <= issue_free > EGRESS_RESERVE && completion_free > EGRESS_RESERVE;
  end

  // bank-level classes
  logic [NUM_BANKS-1:0] urgent_ready;
  logic [NUM_BANKS-1:0] forced_ready;
  logic [NUM_BANKS-1:0] idle_ready;
  logic [NUM_BANKS-1:0] postponed_ready;
  logic [NUM_BANKS-1:0] urgent_grant;
  logic [NUM_BANKS-1:0] forced_grant;
  logic [NUM_BANKS-1:0] idle_grant;
  logic [NUM_BANKS-1:0] postponed_grant;

  assign urgent_ready = urgent & act_ok & idle_bank;
  assign forced_ready = mark & open_valid & pre_ok & idle_bank;
  assign idle_ready = open_valid & pre_ok & ~settling & ~read_bank_keep & ~write_bank_keep
                    & (read_bank_miss | write_bank_miss);
  assign postponed_ready = (ref_due | rfm_due) & act_ok & idle_bank;

  assign urgent_grant = lowest(urgent_ready);
  assign forced_grant = lowest(forced_ready);
  assign idle_grant = lowest(idle_ready);
  assign postponed_grant = lowest(postponed_ready);

  // class enables
  logic command_slot;
  logic traffic;
  logic precharge_slot;

  assign command_slot = running && !switch_hold;
  assign precharge_slot = command_slot && !prea_pending && !mode_request;
  assign traffic = precharge_slot && !switch_stop;

  // direction within a class
  logic read_high;
  logic write_high;
  logic read_column;
  logic write_column;
  logic read_activate;
  logic write_activate;
  logic column_write;
  logic activate_write;

  assign read_high = read_column_high && egress_room;
  assign write_high = write_column_high && egress_room;
  assign read_column = read_column_valid && egress_room;
  assign write_column = write_column_valid && egress_room;
  assign read_activate = read_activate_valid;
  assign write_activate = write_activate_valid;

  // both queues have a held bank ready only in the cycle before the hidden banks follow, which
  // takes no activate
  logic activate_clash;

  assign activate_clash = write_held_ready && read_held_ready;

  assign column_write = (read_high || write_high) ? (write_high && (drain || !read_high))
                                                  : (write_column && (drain || !read_column));
  assign activate_write = write_activate && (write_held_ready || (!read_held_ready && (drain || !read_activate)));

  // priority
  logic select_prea;
  logic select_mode;
  logic select_urgent;
  logic select_forced;
  logic select_column;
  logic select_activate;
  logic select_idle;
  logic select_postponed;

  always_comb begin
    select_prea = 1'b0;
    select_mode = 1'b0;
    select_urgent = 1'b0;
    select_forced = 1'b0;
    select_column = 1'b0;
    select_activate = 1'b0;
    select_idle = 1'b0;
    select_postponed = 1'b0;
    if (command_slot && prea_pending)
      select_prea = prea_ok;
    else if (command_slot && mode_request)
      select_mode = 1'b1;
    else if (traffic && (|urgent_ready))
      select_urgent = 1'b1;
    else if (precharge_slot && (|forced_ready))
      select_forced = 1'b1;
    else if (traffic && (read_column || write_column))
      select_column = 1'b1;
    else if (traffic && (read_activate || write_activate) && !activate_clash)
      select_activate = 1'b1;
    else if (precharge_slot && (|idle_ready))
      select_idle = 1'b1;
    else if (traffic && (|postponed_ready))
      select_postponed = 1'b1;
  end

  assign read_column_issue = select_column && !column_write;
  assign write_column_issue = select_column && column_write;
  assign read_activate_issue = select_activate && !activate_write;
  assign write_activate_issue = select_activate && activate_write;

  // command fields
  // the winners' banks come out of the age matrices last, so they enter the issue mux at its end
  logic [BANK_W-1:0] column_bank;
  logic [BANK_W-1:0] activate_bank;
  logic [NUM_BANKS-1:0] refresh_grant;
  logic [NUM_BANKS-1:0] precharge_grant;
  logic refresh_is_refpb;
  logic [3:0] quick_op;
  logic [BANK_W-1:0] quick_bank;

  assign column_bank = column_write ? write_column_bank : read_column_bank;
  assign activate_bank = activate_write ? write_activate_bank : read_activate_bank;
  assign refresh_grant = select_urgent ? urgent_grant : postponed_grant;
  assign precharge_grant = select_forced ? forced_grant : idle_grant;

  // a refresh settles the activation count too, so it is preferred over refresh management
  assign refresh_is_refpb = |(refresh_grant & ref_due);

  always_comb begin
    quick_op = 4'h0;
    quick_bank = '0;
    if (select_prea) begin
      quick_op = OP_PREA;
    end else if (select_mode) begin
      quick_op = OP_MODE;
    end else if (select_urgent || select_postponed) begin
      quick_op = refresh_is_refpb ? OP_REFPB : OP_RFM;
      quick_bank = encode(refresh_grant);
    end else if (select_forced || select_idle) begin
      quick_op = OP_PRE;
      quick_bank = encode(precharge_grant);
    end
  end

  assign issue_valid = select_prea || select_mode || select_urgent || select_forced
                    || select_column || select_activate || select_idle || select_postponed;
  assign issue_row = activate_write ? write_activate_row : read_activate_row;

  always_comb begin
    if (select_column) begin
      issue_op = column_write ? OP_WR : OP_RD;
      issue_bank = column_bank;
    end else if (select_activate) begin
      issue_op = OP_ACT;
      issue_bank = activate_bank;
    end else begin
      issue_op = quick_op;
      issue_bank = quick_bank;
    end
  end

  // the same command by type for the timers and the refresh. Each bank vector is taken from the
  // queues' class winners or the class grants ahead of the issue mux, because the muxes and the
  // decode behind them were the deepest part of the pick. The selects are exclusive and a
  // selected grant is one-hot, so every bit equals its decode of issue_op and issue_bank.
  logic select_refresh;
  logic select_precharge;

  assign select_refresh = select_urgent || select_postponed;
  assign select_precharge = select_forced || select_idle;

  assign issue_select.read = read_column_issue;
  assign issue_select.write = write_column_issue;
  assign issue_select.activate = select_activate;
  assign issue_select.precharge = select_precharge;
  assign issue_select.precharge_all = select_prea;
  assign issue_select.refresh = select_refresh;
  assign issue_select.refpb = select_refresh && refresh_is_refpb;
  assign issue_select.read_banks = (decode(read_column_high_bank) & {NUM_BANKS{read_column_issue && read_column_high}})
                                 | (decode(read_column_low_bank) & {NUM_BANKS{read_column_issue && !read_column_high}});
  assign issue_select.write_banks = (decode(write_column_high_bank) & {NUM_BANKS{write_column_issue && write_column_high}})
                                  | (decode(write_column_low_bank) & {NUM_BANKS{write_column_issue && !write_column_high}});
  assign issue_select.activate_banks = (decode(read_activate_bank) & {NUM_BANKS{read_activate_issue}})
                                     | (decode(write_activate_bank) & {NUM_BANKS{write_activate_issue}});
  assign issue_select.precharge_banks = (forced_grant & {NUM_BANKS{select_forced}})
                                      | (idle_grant & {NUM_BANKS{select_idle}});
  assign issue_select.refresh_banks = (urgent_grant & {NUM_BANKS{select_urgent}})
                                    | (postponed_grant & {NUM_BANKS{select_postponed}});

  // issued command, also broadcast stage 1
  always_ff @(posedge clk) begin
    if (rst)
      issued_valid <= 1'b0;
    else
      issued_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    issued_op <= issue_op;
    issued_bank <= issue_bank;
    issued_row <= issue_row;
    issued_write <= column_write;
    issued_by_write <= activate_write;
    issued_target <= mode_target;
  end

  // ageing prescaler
  logic [3:0] prescale;

  always_ff @(posedge clk) begin
    if (rst)
      prescale <= '0;
    else
      prescale <= prescale + 4'd1;
  end

  assign age_tick = &prescale;

endmodule
