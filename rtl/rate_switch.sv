module rate_switch
  import yerres_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32,
  parameter int INDEX_W = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic cfg_rst,

  input  logic mode_target,
  input  logic mode_current,
  input  logic switch_request,
  input  logic mux_init,
  output logic mode_write_toggle,
  output logic mode_write_value,
  input  logic mode_write_ack_toggle,
  output logic reload_toggle,
  output logic busy,

  input  logic shadow_loaded,
  input  timing_set_t shadow_set0,
  input  timing_set_t shadow_set1,
  input  address_map_t shadow_map0,
  input  address_map_t shadow_map1,
  output timing_set_t timing,
  output address_map_t active_map,
  output address_map_t rekey_map,
  output logic running,
  output logic mode,

  input  logic hi_active,
  input  logic lo_active,

  input  logic issue_valid,
  input  logic [3:0] issue_op,
  input  logic [NUM_BANKS-1:0] open_valid,
  input  logic prea_pending,
  output logic pop_enable,
  output logic switch_stop,
  output logic switch_close,
  output logic switch_hold,
  output logic mode_request,
  output logic mode_target_bit,
  output logic clear_hits,
  output logic announced,

  output logic freeze,
  output logic rescale_up,
  output logic rescale_down,

  output logic rekey,
  output logic rekey_read,
  output logic [INDEX_W-1:0] rekey_read_index
);

  typedef enum logic [3:0] {
    LOAD,
    RUN,
    DRAIN,
    REKEY,
    CLOSE,
    ANNOUNCE,
    RESCALE,
    HANDOVER,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  // crossings from the register file and the clock mux
  logic target_sync;
  logic current_sync;
  logic ack_sync;
  logic hi_active_sync;
  logic lo_active_sync;
  logic request_sync;
  logic init_sync;

  sync_cell u_target_sync (
    .clk(clk),
    .d(mode_target),
    .q(target_sync)
  );

  sync_cell u_current_sync (
    .clk(clk),
    .d(mode_current),
    .q(current_sync)
  );

  sync_cell u_ack_sync (
    .clk(clk),
    .d(mode_write_ack_toggle),
    .q(ack_sync)
  );

  sync_cell u_request_sync (
    .clk(clk),
    .d(switch_request),
    .q(request_sync)
  );

  sync_cell u_init_sync (
    .clk(clk),
    .d(mux_init),
    .q(init_sync)
  );

  sync_cell u_hi_active_sync (
    .clk(clk),
    .d(hi_active),
    .q(hi_active_sync)
  );

  sync_cell u_lo_active_sync (
    .clk(clk),
    .d(lo_active),
    .q(lo_active_sync)
  );

  // a switch is wanted while the register file requests one and TARGET differs from the mode in
  // force. a register reset clears TARGET and the request together, and the two synchronizers may
  // take them on different edges, so requests are ignored until a few cycles after that reset.
  logic wanted;
  logic [1:0] cfg_quiet;

  always_ff @(posedge clk) begin
    if (cfg_rst)
      cfg_quiet <= '1;
    else if (rst)
      cfg_quiet <= '0;
    else if (cfg_quiet != '0)
      cfg_quiet <= cfg_quiet - 2'd1;
  end

  assign wanted = request_sync && target_sync != mode && !cfg_rst && cfg_quiet == '0;

  // mux select, reloaded from the retained MODE.CURRENT while in reset. the reload waits until the
  // mux has opened the side that is selected now, so that the select never moves during a handover.
  logic flip;
  logic new_side_active;

  assign new_side_active = (mode == MODE_HI) ? hi_active_sync : lo_active_sync;

  always_ff @(posedge clk) begin
    if (rst && init_sync)
      mode <= MODE_HI;
    else if (rst && new_side_active)
      mode <= current_sync;
    else if (flip)
      mode <= ~mode;
  end

  assign mode_write_value = mode;
  assign mode_target_bit = ~mode;

  // precharge to MODE
  logic [7:0] precharge_wait;
  logic precharge_done;
  logic precharge_issue;

  assign precharge_issue = issue_valid && (issue_op == OP_PRE || issue_op == OP_PREA);
  assign precharge_done = precharge_wait <= 8'd1;

  always_ff @(posedge clk) begin
    if (rst)
      precharge_wait <= '0;
    else if (precharge_issue)
      precharge_wait <= timing.rp;
    else if (!precharge_done)
      precharge_wait <= precharge_wait - 8'd1;
  end

  // sequence
  state_t state_next;
  logic [INDEX_W-1:0] rekey_index;
  logic [1:0] announce_count;
  logic reload_sent;
  logic reload_pending;
  logic mode_issue;
  logic ready_for_mode;

  assign mode_issue = issue_valid && issue_op == OP_MODE;
  assign ready_for_mode = ~|open_valid && !prea_pending && precharge_done;
  assign flip = state == ANNOUNCE && announce_count == 2'd2;

  always_comb begin
    state_next = state;
    case (state)
      LOAD: begin
        if (reload_sent && shadow_loaded)
          state_next = RUN;
      end
      RUN: begin
        if (wanted)
          state_next = DRAIN;
      end
      DRAIN: begin
        state_next = REKEY;
      end
      REKEY: begin
        if (rekey_index == INDEX_W'(QUEUE_DEPTH - 1))
          state_next = CLOSE;
      end
      CLOSE: begin
        if (mode_issue)
          state_next = ANNOUNCE;
      end
      ANNOUNCE: begin
        if (flip)
          state_next = RESCALE;
      end
      RESCALE: begin
        state_next = HANDOVER;
      end
      HANDOVER: begin
        if (new_side_active)
          state_next = ACKNOWLEDGE;
      end
      ACKNOWLEDGE: begin
        if (ack_sync == mode_write_toggle)
          state_next = RUN;
      end
      default: begin
        state_next = LOAD;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LOAD;
      rekey_index <= '0;
      announce_count <= '0;
      reload_sent <= 1'b0;
      reload_toggle <= 1'b0;
      mode_write_toggle <= 1'b0;
      running <= 1'b0;
    end else begin
      state <= state_next;
      reload_sent <= 1'b1;
      if (!reload_sent)
        reload_toggle <= ~reload_toggle;
      if (state == LOAD && state_next == RUN)
        running <= 1'b1;
      if (state == REKEY)
        rekey_index <= rekey_index + 1'b1;
      else
        rekey_index <= '0;
      if (state == ANNOUNCE)
        announce_count <= announce_count + 2'd1;
      else
        announce_count <= '0;
      if (state == HANDOVER && state_next == ACKNOWLEDGE)
        mode_write_toggle <= ~mode_write_toggle;
    end
  end

  // controls are registered from the next state because they start the pick cycle. the MODE
  // request lags its conditions by a cycle, and none of them can fall again during the switch.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      announced <= 1'b0;
      pop_enable <= 1'b0;
      switch_stop <= 1'b0;
      switch_close <= 1'b0;
      switch_hold <= 1'b0;
      mode_request <= 1'b0;
      clear_hits <= 1'b0;
      freeze <= 1'b0;
      rescale_up <= 1'b0;
      rescale_down <= 1'b0;
      rekey <= 1'b0;
      rekey_read <= 1'b0;
    end else begin
      busy <= state_next != LOAD && state_next != RUN;
      announced <= state_next == ANNOUNCE || state_next == RESCALE || state_next == HANDOVER || state_next == ACKNOWLEDGE;
      pop_enable <= state_next == RUN || state_next == ACKNOWLEDGE;
      switch_stop <= state_next != LOAD && state_next != RUN && state_next != ACKNOWLEDGE;
      switch_close <= state_next == REKEY || state_next == CLOSE;
      switch_hold <= state_next == ANNOUNCE || state_next == RESCALE || state_next == HANDOVER;
      mode_request <= state_next == CLOSE && ready_for_mode;
      clear_hits <= state_next == ANNOUNCE && state != ANNOUNCE;
      freeze <= state_next == RESCALE || state_next == HANDOVER;
      rescale_up <= flip && mode == MODE_LO;
      rescale_down <= flip && mode == MODE_HI;
      rekey <= state_next == REKEY || state_next == CLOSE;
      rekey_read <= state_next == REKEY;
    end
  end

  assign rekey_read_index = rekey_index;

  // active timing set and map
  logic load_active;
  logic in_switch;

  assign in_switch = state != LOAD && state != RUN && state != ACKNOWLEDGE;
  assign load_active = (state == LOAD && shadow_loaded) || ((state == RUN || state == ACKNOWLEDGE) && (shadow_loaded || reload_pending));

  always_ff @(posedge clk) begin
    if (rst)
      reload_pending <= 1'b0;
    else if (in_switch && shadow_loaded)
      reload_pending <= 1'b1;
    else if (load_active)
      reload_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_active) begin
      timing <= (mode == MODE_HI) ? shadow_set0 : shadow_set1;
      active_map <= (mode == MODE_HI) ? shadow_map0 : shadow_map1;
    end else if (flip) begin
      timing <= (mode == MODE_HI) ? shadow_set1 : shadow_set0;
      active_map <= rekey_map;
    end
  end

  // the re-key map is held from the start of the switch, so a transfer during it cannot split the queue
  always_ff @(posedge clk) begin
    if (state == RUN && wanted)
      rekey_map <= (mode == MODE_HI) ? shadow_map1 : shadow_map0;
  end

endmodule
