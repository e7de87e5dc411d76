module yerres_sched
  import yerres_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
) (
  // north
  input  logic fab_rd_valid,
  input  logic [ADDR_W-1:0] fab_rd_addr,
  input  logic [ID_W-1:0] fab_rd_id,
  input  logic [LEN_W-1:0] fab_rd_len,
  input  logic fab_rd_qos,
  output logic fab_rd_ready,
  input  logic fab_wr_valid,
  input  logic [ADDR_W-1:0] fab_wr_addr,
  input  logic [ID_W-1:0] fab_wr_id,
  input  logic [LEN_W-1:0] fab_wr_len,
  input  logic fab_wr_qos,
  output logic fab_wr_ready,
  output logic fab_iss_valid,
  output logic [REQ_W-1:0] fab_iss_record,
  input  logic fab_iss_ready,
  output logic fab_cpl_valid,
  output logic [REQ_W-1:0] fab_cpl_record,
  input  logic fab_cpl_ready,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic clk_fab,
  input  logic clk_cfg,
  input  logic rst_fab_n,
  input  logic rst_cfg_n,

  // south
  output logic cmd_valid,
  output logic [CMD_W-1:0] cmd_data,
  output logic tag_valid,
  output logic tag_write,
  output logic [ID_W-1:0] tag_id,
  output logic [LEN_W-1:0] tag_len,
  output logic clk_mc_out,
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic rst_mc_n,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // west
  input  logic pt_in_valid,
  input  logic [255:0] pt_in_data,
  input  logic [23:0] pt_in_side,
  output logic pt_in_credit,

  // east
  output logic pt_out_valid,
  output logic [255:0] pt_out_data,
  output logic [23:0] pt_out_side,
  input  logic pt_out_credit
);

  localparam int INDEX_W = 6;

  // the flow stitches the chains
  assign scan_out = '0;

  // clocks
  logic mux_init;
  logic mux_select;
  logic fab_clk;
  logic cfg_clk;
  logic mc_clk;
  logic mode;
  logic hi_active;
  logic lo_active;

  clock_test_mux u_fab_root (
    .func_clk(clk_fab),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .clk(fab_clk)
  );

  clock_test_mux u_cfg_root (
    .func_clk(clk_cfg),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .clk(cfg_clk)
  );

  clock_mux u_clk_mux (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .select(mux_select),
    .clk_mc(mc_clk),
    .hi_active(hi_active),
    .lo_active(lo_active)
  );

  assign clk_mc_out = mc_clk;
  assign mux_select = mux_init ? MODE_HI : mode;

  // resets
  logic fab_rst;
  logic cfg_rst;
  logic mc_rst;
  logic fab_rst_mc;
  logic cfg_rst_mc;
  logic mc_rst_fab;
  logic mc_rst_cfg;
  logic fab_rst_mc_fab;
  logic fab_closed;
  logic announced;
  logic fab_side_rst;
  logic mc_side_rst;

  reset_control u_reset_control (
    .clk_fab(fab_clk),
    .clk_cfg(cfg_clk),
    .clk_mc(mc_clk),
    .rst_fab_n(rst_fab_n),
    .rst_mc_n(rst_mc_n),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .announced(announced),
    .fab_rst(fab_rst),
    .cfg_rst(cfg_rst),
    .mc_rst(mc_rst),
    .fab_rst_mc(fab_rst_mc),
    .cfg_rst_mc(cfg_rst_mc),
    .mc_rst_fab(mc_rst_fab),
    .mc_rst_cfg(mc_rst_cfg),
    .fab_rst_mc_fab(fab_rst_mc_fab),
    .fab_closed(fab_closed),
    .mux_init(mux_init)
  );

  // every FIFO side and both queues are flushed by either domain's reset. The clk_fab sides stay
  // in reset until the controller side's release has come back, so that no side leaves reset
  // while the other side's pointer from before the reset can still arrive, and no port opens in
  // front of FIFO logic in reset.
  assign fab_side_rst = fab_rst || mc_rst_fab || fab_rst_mc_fab;
  assign mc_side_rst = mc_rst || fab_rst_mc;

  // ingress FIFOs
  logic read_fifo_ready;
  logic read_fifo_empty;
  logic read_fifo_pop;
  logic [REQ_W-1:0] read_request;
  logic write_fifo_ready;
  logic write_fifo_empty;
  logic write_fifo_pop;
  logic [REQ_W-1:0] write_request;

  assign fab_rd_ready = read_fifo_ready && !fab_closed;
  assign fab_wr_ready = write_fifo_ready && !fab_closed;

  cdc_fifo #(
    .WIDTH(REQ_W),
    .SHOW_AHEAD(0),
    .WRITE_STAGE(1)
  ) u_fifo_rd (
    .wr_clk(fab_clk),
    .wr_rst(fab_side_rst),
    .wr_valid(fab_rd_valid && !fab_closed),
    .wr_data({fab_rd_qos, fab_rd_len, fab_rd_id, fab_rd_addr}),
    .wr_ready(read_fifo_ready),
    .wr_free(),
    .rd_clk(mc_clk),
    .rd_rst(mc_side_rst),
    .rd_pop(read_fifo_pop),
    .rd_empty(read_fifo_empty),
    .rd_ready(1'b0),
    .rd_valid(),
    .rd_data(read_request)
  );

  cdc_fifo #(
    .WIDTH(REQ_W),
    .SHOW_AHEAD(0),
    .WRITE_STAGE(1)
  ) u_fifo_wr (
    .wr_clk(fab_clk),
    .wr_rst(fab_side_rst),
    .wr_valid(fab_wr_valid && !fab_closed),
    .wr_data({fab_wr_qos, fab_wr_len, fab_wr_id, fab_wr_addr}),
    .wr_ready(write_fifo_ready),
    .wr_free(),
    .rd_clk(mc_clk),
    .rd_rst(mc_side_rst),
    .rd_pop(write_fifo_pop),
    .rd_empty(write_fifo_empty),
    .rd_ready(1'b0),
    .rd_valid(),
    .rd_data(write_request)
  );

  // egress FIFOs
  logic issue_record_valid;
  logic [REQ_W-1:0] issue_record;
  logic [5:0] issue_free;
  logic completion_valid;
  logic [REQ_W-1:0] completion;
  logic [5:0] completion_free;

  cdc_fifo #(
    .WIDTH(REQ_W),
    .SHOW_AHEAD(1)
  ) u_fifo_iss (
    .wr_clk(mc_clk),
    .wr_rst(mc_side_rst),
    .wr_valid(issue_record_valid),
    .wr_data(issue_record),
    .wr_ready(),
    .wr_free(issue_free),
    .rd_clk(fab_clk),
    .rd_rst(fab_side_rst),
    .rd_pop(1'b0),
    .rd_empty(),
    .rd_ready(fab_iss_ready),
    .rd_valid(fab_iss_valid),
    .rd_data(fab_iss_record)
  );

  cdc_fifo #(
    .WIDTH(REQ_W),
    .SHOW_AHEAD(1)
  ) u_fifo_cpl (
    .wr_clk(mc_clk),
    .wr_rst(mc_side_rst),
    .wr_valid(completion_valid),
    .wr_data(completion),
    .wr_ready(),
    .wr_free(completion_free),
    .rd_clk(fab_clk),
    .rd_rst(fab_side_rst),
    .rd_pop(1'b0),
    .rd_empty(),
    .rd_ready(fab_cpl_ready),
    .rd_valid(fab_cpl_valid),
    .rd_data(fab_cpl_record)
  );

  // pass-through
  pass_through u_pass_through (
    .clk(fab_clk),
    .rst(fab_rst),
    .test_enable(scan_en),
    .in_valid(pt_in_valid),
    .in_data(pt_in_data),
    .in_side(pt_in_side),
    .out_credit(pt_out_credit),
    .in_credit(pt_in_credit),
    .out_valid(pt_out_valid),
    .out_data(pt_out_data),
    .out_side(pt_out_side)
  );

  // registers and shadows
  logic mode_target;
  logic mode_current;
  logic switch_request;
  logic transfer_req_toggle;
  logic transfer_ack_toggle;
  logic reload_toggle;
  logic mode_write_toggle;
  logic mode_write_value;
  logic mode_write_ack_toggle;
  logic switch_busy;
  timing_set_t set0;
  timing_set_t set1;
  address_map_t map0;
  address_map_t map1;
  control_t control;
  timing_set_t shadow_set0;
  timing_set_t shadow_set1;
  address_map_t shadow_map0;
  address_map_t shadow_map1;
  control_t shadow_control;
  logic shadow_loaded;

  register_file u_register_file (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .mc_rst_in_cfg(mc_rst_cfg),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .mode_target(mode_target),
    .mode_current(mode_current),
    .transfer_req_toggle(transfer_req_toggle),
    .transfer_ack_toggle(transfer_ack_toggle),
    .reload_req_toggle(reload_toggle),
    .mode_write_toggle(mode_write_toggle),
    .mode_write_value(mode_write_value),
    .mode_write_ack_toggle(mode_write_ack_toggle),
    .status_switch_busy(switch_busy),
    .switch_request(switch_request),
    .set0(set0),
    .set1(set1),
    .map0(map0),
    .map1(map1),
    .control(control)
  );

  config_shadow u_config_shadow (
    .clk(mc_clk),
    .rst(mc_rst),
    .transfer_req_toggle(transfer_req_toggle),
    .transfer_ack_toggle(transfer_ack_toggle),
    .set0(set0),
    .set1(set1),
    .map0(map0),
    .map1(map1),
    .control(control),
    .shadow_set0(shadow_set0),
    .shadow_set1(shadow_set1),
    .shadow_map0(shadow_map0),
    .shadow_map1(shadow_map1),
    .shadow_control(shadow_control),
    .shadow_loaded(shadow_loaded)
  );

  // rate switch
  timing_set_t timing;
  address_map_t active_map;
  address_map_t rekey_map;
  logic running;
  logic pop_enable;
  logic switch_stop;
  logic switch_close;
  logic switch_hold;
  logic mode_request;
  logic mode_target_bit;
  logic clear_hits;
  logic freeze;
  logic rescale_up;
  logic rescale_down;
  logic rekey;
  logic rekey_read;
  logic [INDEX_W-1:0] rekey_read_index;
  logic issue_valid;
  logic [3:0] issue_op;
  logic [BANK_W-1:0] issue_bank;
  logic [ROW_W-1:0] issue_row;
  issue_select_t issue_select;
  logic [NUM_BANKS-1:0] open_valid;
  logic [NUM_BANKS-1:0][ROW_W-1:0] open_row;
  logic [NUM_BANKS-1:0] act_ok;
  logic [NUM_BANKS-1:0] rd_ok;
  logic [NUM_BANKS-1:0] wr_ok;
  logic [NUM_BANKS-1:0] pre_ok;
  logic prea_pending;
  logic prea_ok;

  rate_switch #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .INDEX_W(INDEX_W)
  ) u_rate_switch (
    .clk(mc_clk),
    .rst(mc_rst),
    .cfg_rst(cfg_rst_mc),
    .mode_target(mode_target),
    .mode_current(mode_current),
    .switch_request(switch_request),
    .mux_init(mux_init),
    .mode_write_toggle(mode_write_toggle),
    .mode_write_value(mode_write_value),
    .mode_write_ack_toggle(mode_write_ack_toggle),
    .reload_toggle(reload_toggle),
    .busy(switch_busy),
    .shadow_loaded(shadow_loaded),
    .shadow_set0(shadow_set0),
    .shadow_set1(shadow_set1),
    .shadow_map0(shadow_map0),
    .shadow_map1(shadow_map1),
    .timing(timing),
    .active_map(active_map),
    .rekey_map(rekey_map),
    .running(running),
    .mode(mode),
    .hi_active(hi_active),
    .lo_active(lo_active),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .open_valid(open_valid),
    .prea_pending(prea_pending),
    .pop_enable(pop_enable),
    .switch_stop(switch_stop),
    .switch_close(switch_close),
    .switch_hold(switch_hold),
    .mode_request(mode_request),
    .mode_target_bit(mode_target_bit),
    .clear_hits(clear_hits),
    .announced(announced),
    .freeze(freeze),
    .rescale_up(rescale_up),
    .rescale_down(rescale_down),
    .rekey(rekey),
    .rekey_read(rekey_read),
    .rekey_read_index(rekey_read_index)
  );

  // timers and refresh
  logic [NUM_BANKS-1:0] ref_due;
  logic [NUM_BANKS-1:0] ref_urgent;
  logic [NUM_BANKS-1:0] rfm_due;
  logic [NUM_BANKS-1:0] rfm_urgent;

  bank_timers u_bank_timers (
    .clk(mc_clk),
    .rst(mc_rst),
    .timing(timing),
    .timing_valid(running),
    .freeze(freeze),
    .rescale_up(rescale_up),
    .rescale_down(rescale_down),
    .issue_select(issue_select),
    .issue_bank(issue_bank),
    .issue_row(issue_row),
    .open_valid(open_valid),
    .open_row(open_row),
    .act_ok(act_ok),
    .rd_ok(rd_ok),
    .wr_ok(wr_ok),
    .pre_ok(pre_ok),
    .prea_pending(prea_pending),
    .prea_ok(prea_ok)
  );

  refresh u_refresh (
    .clk(mc_clk),
    .rst(mc_rst),
    .timing_valid(running),
    .refi(timing.refi),
    .refresh_en(shadow_control.refresh_en),
    .rfm_en(shadow_control.rfm_en),
    .raa_imt(shadow_control.raa_imt),
    .raa_mmt(shadow_control.raa_mmt),
    .freeze(freeze),
    .rescale_up(rescale_up),
    .rescale_down(rescale_down),
    .issue_select(issue_select),
    .ref_due(ref_due),
    .ref_urgent(ref_urgent),
    .rfm_due(rfm_due),
    .rfm_urgent(rfm_urgent)
  );

  // address map and same-ID search
  logic [ADDR_W-1:0] column_address;
  logic [COL_W-1:0] column;
  logic [BANK_W-1:0] read_bank;
  logic [ROW_W-1:0] read_row;
  logic [BANK_W-1:0] write_bank;
  logic [ROW_W-1:0] write_row;
  logic read_link_valid;
  logic [INDEX_W-1:0] read_link_index;
  logic write_link_valid;
  logic [INDEX_W-1:0] write_link_index;
  logic [QUEUE_DEPTH-1:0] read_tail;
  logic [QUEUE_DEPTH-1:0][ID_W-1:0] read_tail_id;
  logic [QUEUE_DEPTH-1:0] write_tail;
  logic [QUEUE_DEPTH-1:0][ID_W-1:0] write_tail_id;
  logic [63:0] read_payload;
  logic [63:0] write_payload;

  address_map #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .INDEX_W(INDEX_W)
  ) u_address_map (
    .active_map(active_map),
    .rekey_map(rekey_map),
    .rekey(rekey),
    .read_request(read_request),
    .read_payload_address(read_payload[REQ_ADDR_LSB +: ADDR_W]),
    .read_bank(read_bank),
    .read_row(read_row),
    .write_request(write_request),
    .write_payload_address(write_payload[REQ_ADDR_LSB +: ADDR_W]),
    .write_bank(write_bank),
    .write_row(write_row),
    .column_address(column_address),
    .column(column),
    .read_tail(read_tail),
    .read_tail_id(read_tail_id),
    .read_link_valid(read_link_valid),
    .read_link_index(read_link_index),
    .write_tail(write_tail),
    .write_tail_id(write_tail_id),
    .write_link_valid(write_link_valid),
    .write_link_index(write_link_index)
  );

  // queues and their payload SRAMs
  logic [NUM_BANKS-1:0] read_column_ready;
  logic [NUM_BANKS-1:0] write_column_ready;
  logic [NUM_BANKS-1:0] activate_ready;
  logic issued_valid;
  logic [3:0] issued_op;
  logic [BANK_W-1:0] issued_bank;
  logic [ROW_W-1:0] issued_row;
  logic issued_write;
  logic issued_target;
  logic age_tick;
  logic read_column_issue;
  logic write_column_issue;
  logic read_activate_issue;
  logic write_activate_issue;

  logic read_column_high;
  logic read_column_valid;
  logic [BANK_W-1:0] read_column_bank;
  logic [BANK_W-1:0] read_column_high_bank;
  logic [BANK_W-1:0] read_column_low_bank;
  logic read_activate_valid;
  logic [BANK_W-1:0] read_activate_bank;
  logic [ROW_W-1:0] read_activate_row;
  logic [NUM_BANKS-1:0] read_bank_keep;
  logic [NUM_BANKS-1:0] read_bank_miss;
  logic [NUM_BANKS-1:0] read_bank_aged_miss;
  logic [NUM_BANKS-1:0] read_bank_opener_waiting;
  logic [INDEX_W:0] read_occupancy;
  logic read_payload_write;
  logic [INDEX_W-1:0] read_payload_write_index;
  logic read_payload_read;
  logic [INDEX_W-1:0] read_payload_read_index;

  logic write_column_high;
  logic write_column_valid;
  logic [BANK_W-1:0] write_column_bank;
  logic [BANK_W-1:0] write_column_high_bank;
  logic [BANK_W-1:0] write_column_low_bank;
  logic write_activate_valid;
  logic [BANK_W-1:0] write_activate_bank;
  logic [ROW_W-1:0] write_activate_row;
  logic [NUM_BANKS-1:0] write_bank_keep;
  logic [NUM_BANKS-1:0] write_bank_miss;
  logic [NUM_BANKS-1:0] write_bank_aged_miss;
  logic [NUM_BANKS-1:0] write_bank_opener_waiting;
  logic [INDEX_W:0] write_occupancy;
  logic write_payload_write;
  logic [INDEX_W-1:0] write_payload_write_index;
  logic write_payload_read;
  logic [INDEX_W-1:0] write_payload_read_index;

  request_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .INDEX_W(INDEX_W)
  ) u_rdq (
    .clk(mc_clk),
    .rst(mc_side_rst),
    .fifo_empty(read_fifo_empty),
    .pop_enable(pop_enable),
    .fifo_pop(read_fifo_pop),
    .occupancy(read_occupancy),
    .insert_bank(read_bank),
    .insert_row(read_row),
    .insert_id(read_request[REQ_ID_LSB +: ID_W]),
    .insert_qos(read_request[REQ_QOS_BIT]),
    .insert_link_valid(read_link_valid),
    .insert_link_index(read_link_index),
    .id_tail(read_tail),
    .id_value(read_tail_id),
    .open_valid(open_valid),
    .open_row(open_row),
    .column_ready(read_column_ready),
    .activate_ready(activate_ready),
    .issued_valid(issued_valid),
    .issued_op(issued_op),
    .issued_bank(issued_bank),
    .issued_row(issued_row),
    .clear_hits(clear_hits),
    .age_tick(age_tick),
    .qos_age(shadow_control.qos_age),
    .miss_age(shadow_control.miss_age),
    .column_high(read_column_high),
    .column_valid(read_column_valid),
    .column_bank(read_column_bank),
    .column_high_bank(read_column_high_bank),
    .column_low_bank(read_column_low_bank),
    .activate_valid(read_activate_valid),
    .activate_bank(read_activate_bank),
    .activate_row(read_activate_row),
    .column_issue(read_column_issue),
    .activate_issue(read_activate_issue),
    .bank_keep(read_bank_keep),
    .bank_miss(read_bank_miss),
    .bank_aged_miss(read_bank_aged_miss),
    .bank_opener_waiting(read_bank_opener_waiting),
    .rekey_read(rekey_read),
    .rekey_read_index(rekey_read_index),
    .rekey_bank(read_bank),
    .rekey_row(read_row),
    .payload_write(read_payload_write),
    .payload_write_index(read_payload_write_index),
    .payload_read(read_payload_read),
    .payload_read_index(read_payload_read_index)
  );

  sram_64x64 u_rdq_payload (
    .clk(mc_clk),
    .wr_en(read_payload_write),
    .wr_addr(read_payload_write_index),
    .wr_data({(64 - REQ_W)'(0), read_request}),
    .rd_en(read_payload_read),
    .rd_addr(read_payload_read_index),
    .rd_data(read_payload)
  );

  request_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .INDEX_W(INDEX_W)
  ) u_wrq (
    .clk(mc_clk),
    .rst(mc_side_rst),
    .fifo_empty(write_fifo_empty),
    .pop_enable(pop_enable),
    .fifo_pop(write_fifo_pop),
    .occupancy(write_occupancy),
    .insert_bank(write_bank),
    .insert_row(write_row),
    .insert_id(write_request[REQ_ID_LSB +: ID_W]),
    .insert_qos(write_request[REQ_QOS_BIT]),
    .insert_link_valid(write_link_valid),
    .insert_link_index(write_link_index),
    .id_tail(write_tail),
    .id_value(write_tail_id),
    .open_valid(open_valid),
    .open_row(open_row),
    .column_ready(write_column_ready),
    .activate_ready(activate_ready),
    .issued_valid(issued_valid),
    .issued_op(issued_op),
    .issued_bank(issued_bank),
    .issued_row(issued_row),
    .clear_hits(clear_hits),
    .age_tick(age_tick),
    .qos_age(shadow_control.qos_age),
    .miss_age(shadow_control.miss_age),
    .column_high(write_column_high),
    .column_valid(write_column_valid),
    .column_bank(write_column_bank),
    .column_high_bank(write_column_high_bank),
    .column_low_bank(write_column_low_bank),
    .activate_valid(write_activate_valid),
    .activate_bank(write_activate_bank),
    .activate_row(write_activate_row),
    .column_issue(write_column_issue),
    .activate_issue(write_activate_issue),
    .bank_keep(write_bank_keep),
    .bank_miss(write_bank_miss),
    .bank_aged_miss(write_bank_aged_miss),
    .bank_opener_waiting(write_bank_opener_waiting),
    .rekey_read(rekey_read),
    .rekey_read_index(rekey_read_index),
    .rekey_bank(write_bank),
    .rekey_row(write_row),
    .payload_write(write_payload_write),
    .payload_write_index(write_payload_write_index),
    .payload_read(write_payload_read),
    .payload_read_index(write_payload_read_index)
  );

  sram_64x64 u_wrq_payload (
    .clk(mc_clk),
    .wr_en(write_payload_write),
    .wr_addr(write_payload_write_index),
    .wr_data({(64 - REQ_W)'(0), write_request}),
    .rd_en(write_payload_read),
    .rd_addr(write_payload_read_index),
    .rd_data(write_payload)
  );

  // pick
  pick #(
    .INDEX_W(INDEX_W)
  ) u_pick (
    .clk(mc_clk),
    .rst(mc_rst),
    .running(running),
    .open_valid(open_valid),
    .act_ok(act_ok),
    .rd_ok(rd_ok),
    .wr_ok(wr_ok),
    .pre_ok(pre_ok),
    .prea_pending(prea_pending),
    .prea_ok(prea_ok),
    .ref_due(ref_due),
    .ref_urgent(ref_urgent),
    .rfm_due(rfm_due),
    .rfm_urgent(rfm_urgent),
    .switch_stop(switch_stop),
    .switch_close(switch_close),
    .switch_hold(switch_hold),
    .mode_request(mode_request),
    .mode_target(mode_target_bit),
    .write_occupancy(write_occupancy),
    .wr_high(shadow_control.wr_high),
    .wr_low(shadow_control.wr_low),
    .issue_free(issue_free),
    .completion_free(completion_free),
    .read_column_high(read_column_high),
    .read_column_valid(read_column_valid),
    .read_column_bank(read_column_bank),
    .read_column_high_bank(read_column_high_bank),
    .read_column_low_bank(read_column_low_bank),
    .read_activate_valid(read_activate_valid),
    .read_activate_bank(read_activate_bank),
    .read_activate_row(read_activate_row),
    .read_bank_keep(read_bank_keep),
    .read_bank_miss(read_bank_miss),
    .read_bank_aged_miss(read_bank_aged_miss),
    .read_bank_opener_waiting(read_bank_opener_waiting),
    .write_column_high(write_column_high),
    .write_column_valid(write_column_valid),
    .write_column_bank(write_column_bank),
    .write_column_high_bank(write_column_high_bank),
    .write_column_low_bank(write_column_low_bank),
    .write_activate_valid(write_activate_valid),
    .write_activate_bank(write_activate_bank),
    .write_activate_row(write_activate_row),
    .write_bank_keep(write_bank_keep),
    .write_bank_miss(write_bank_miss),
    .write_bank_aged_miss(write_bank_aged_miss),
    .write_bank_opener_waiting(write_bank_opener_waiting),
    .read_column_ready(read_column_ready),
    .write_column_ready(write_column_ready),
    .activate_ready(activate_ready),
    .read_column_issue(read_column_issue),
    .write_column_issue(write_column_issue),
    .read_activate_issue(read_activate_issue),
    .write_activate_issue(write_activate_issue),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .issue_bank(issue_bank),
    .issue_row(issue_row),
    .issue_select(issue_select),
    .issued_valid(issued_valid),
    .issued_op(issued_op),
    .issued_bank(issued_bank),
    .issued_row(issued_row),
    .issued_write(issued_write),
    .issued_target(issued_target),
    .age_tick(age_tick)
  );

  // command bus and records
  command_out u_command_out (
    .clk(mc_clk),
    .rst(mc_rst),
    .mode(mode),
    .issued_valid(issued_valid),
    .issued_op(issued_op),
    .issued_bank(issued_bank),
    .issued_row(issued_row),
    .issued_write(issued_write),
    .issued_target(issued_target),
    .read_payload(read_payload[REQ_W-1:0]),
    .write_payload(write_payload[REQ_W-1:0]),
    .column_address(column_address),
    .column(column),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .tag_valid(tag_valid),
    .tag_write(tag_write),
    .tag_id(tag_id),
    .tag_len(tag_len),
    .issue_record_valid(issue_record_valid),
    .issue_record(issue_record),
    .completion_valid(completion_valid),
    .completion(completion)
  );

endmodule
