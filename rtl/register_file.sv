module register_file
  import yerres_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         mc_rst_in_cfg,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         mode_target,
  output logic         mode_current,
  output logic         transfer_req_toggle,
  input  logic         transfer_ack_toggle,
  input  logic         reload_req_toggle,
  input  logic         mode_write_toggle,
  input  logic         mode_write_value,
  output logic         mode_write_ack_toggle,
  input  logic         status_switch_busy,
  output logic         switch_request,

  output timing_set_t  set0,
  output timing_set_t  set1,
  output address_map_t map0,
  output address_map_t map1,
  output control_t     control
);

  localparam logic [5:0] WORD_ID = REG_ID[7:2];
  localparam logic [5:0] WORD_STATUS = REG_STATUS[7:2];
  localparam logic [5:0] WORD_MODE = REG_MODE[7:2];
  localparam logic [5:0] WORD_APPLY = REG_APPLY[7:2];
  localparam logic [5:0] WORD_CTRL = REG_CTRL[7:2];
  localparam logic [5:0] WORD_DRAIN = REG_DRAIN[7:2];
  localparam logic [5:0] WORD_MR4 = REG_MR4[7:2];
  localparam logic [5:0] WORD_RFM = REG_RFM[7:2];
  localparam logic [5:0] WORD_MAP0_FIELDS = REG_MAP0_FIELDS[7:2];
  localparam logic [5:0] WORD_MAP0_HASH = REG_MAP0_HASH[7:2];
  localparam logic [5:0] WORD_MAP1_FIELDS = REG_MAP1_FIELDS[7:2];
  localparam logic [5:0] WORD_MAP1_HASH = REG_MAP1_HASH[7:2];
  localparam logic [2:0] BLOCK_SET0 = REG_SET0_BASE[7:5];
  localparam logic [2:0] BLOCK_SET1 = REG_SET1_BASE[7:5];

  function automatic logic [31:0] timing_read(timing_set_t set, logic [2:0] offset);
    case (offset)
      3'd0: return {set.rc, set.ras, set.rp, set.rcd};
      3'd1: return {set.bl, set.wl, set.wr, set.rtp};
      3'd2: return {set.rrd_s, set.rrd_l, set.ccd_s, set.ccd_l};
      3'd3: return {set.faw, set.rtw, set.wtr_s, set.wtr_l};
      3'd4: return {24'd0, set.rfcpb};
      3'd5: return {16'd0, set.refi};
      default: return 32'd0;
    endcase
  endfunction

  function automatic timing_set_t timing_write(timing_set_t set, logic [2:0] offset, logic [31:0] data);
    timing_set_t result;
    result = set;
    case (offset)
      3'd0: begin
        result.rcd = data[7:0];
        result.rp = data[15:8];
        result.ras = data[23:16];
        result.rc = data[31:24];
      end
      3'd1: begin
        result.rtp = data[7:0];
        result.wr = data[15:8];
        result.wl = data[23:16];
        result.bl = data[31:24];
      end
      3'd2: begin
        result.ccd_l = data[7:0];
        result.ccd_s = data[15:8];
        result.rrd_l = data[23:16];
        result.rrd_s = data[31:24];
      end
      3'd3: begin
        result.wtr_l = data[7:0];
        result.wtr_s = data[15:8];
        result.rtw = data[23:16];
        result.faw = data[31:24];
      end
      3'd4: begin
        result.rfcpb = data[7:0];
      end
      3'd5: begin
        result.refi = data[15:0];
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  function automatic logic [31:0] fields_read(address_map_t map);
    return {10'd0, map.row_lsb, 2'd0, map.bank_lsb, 2'd0, map.col_lsb};
  endfunction

  function automatic logic [31:0] hash_read(address_map_t map);
    return {18'd0, map.hash_lsb, 4'd0, map.hash_en};
  endfunction

  function automatic address_map_t fields_write(address_map_t map, logic [31:0] data);
    address_map_t result;
    result = map;
    result.col_lsb = data[5:0];
    result.bank_lsb = data[13:8];
    result.row_lsb = data[21:16];
    return result;
  endfunction

  function automatic address_map_t hash_write(address_map_t map, logic [31:0] data);
    address_map_t result;
    result = map;
    result.hash_en = data[3:0];
    result.hash_lsb = data[13:8];
    return result;
  endfunction

  logic [5:0]  word;
  logic        transfer_ack_seen;
  logic        reload_req_seen;
  logic        mode_write_seen;
  logic        switch_busy_seen;
  logic        switch_armed;
  logic        switch_pending;
  logic        transfer_busy;
  logic        transfer_busy_last;
  logic        transfer_shown;
  logic        reload_taken;
  logic        reload_pending;
  logic        access;
  logic        write_access;
  logic        apply_write;
  logic        apply_wanted;
  logic        apply_pending;
  logic        switch_active;
  logic        transfer_start;
  logic        mode_capture;
  logic [2:0]  mr4_in_force;
  logic [31:0] read_data;

  // crossings from the controller
  sync_cell u_transfer_ack_sync (
    .clk(clk),
    .d(transfer_ack_toggle),
    .q(transfer_ack_seen)
  );

  sync_cell u_reload_sync (
    .clk(clk),
    .d(reload_req_toggle),
    .q(reload_req_seen)
  );

  sync_cell u_mode_write_sync (
    .clk(clk),
    .d(mode_write_toggle),
    .q(mode_write_seen)
  );

  sync_cell u_switch_busy_sync (
    .clk(clk),
    .d(status_switch_busy),
    .q(switch_busy_seen)
  );

  // port
  assign word = cfg_addr[7:2];
  assign transfer_busy = transfer_req_toggle ^ transfer_ack_seen;
  assign access = cfg_req & ~cfg_ack & ~rst & (~cfg_write | ~transfer_busy);
  assign write_access = access & cfg_write;

  always_comb begin
    read_data = 32'd0;
    case (word)
      WORD_ID: read_data = ID_VALUE;
      WORD_STATUS: read_data = {27'd0, mr4_in_force == 3'b000, mr4_in_force == 3'b111, transfer_shown, switch_active, mode_current};
      WORD_MODE: read_data = {23'd0, mode_current, 7'd0, mode_target};
      WORD_APPLY: read_data = {31'd0, transfer_shown};
      WORD_CTRL: read_data = {8'd0, control.miss_age, control.qos_age, 6'd0, control.rfm_en, control.refresh_en};
      WORD_DRAIN: read_data = {18'd0, control.wr_low, 2'd0, control.wr_high};
      WORD_MR4: read_data = {29'd0, control.mr4_op};
      WORD_RFM: read_data = {16'd0, control.raa_mmt, control.raa_imt};
      WORD_MAP0_FIELDS: read_data = fields_read(map0);
      WORD_MAP0_HASH: read_data = hash_read(map0);
      WORD_MAP1_FIELDS: read_data = fields_read(map1);
      WORD_MAP1_HASH: read_data = hash_read(map1);
      default: begin
        if (word[5:3] == BLOCK_SET0) begin
          read_data = timing_read(set0, word[2:0]);
        end else if (word[5:3] == BLOCK_SET1) begin
          read_data = timing_read(set1, word[2:0]);
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= access;
      cfg_rdata <= (access && !cfg_write) ? read_data : 32'd0;
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_target <= MODE_HI;
      control <= CONTROL_RESET;
      map0 <= MAP0_RESET;
      map1 <= MAP1_RESET;
      set0 <= SET0_RESET;
      set1 <= SET1_RESET;
    end else if (write_access) begin
      case (word)
        WORD_MODE: begin
          mode_target <= cfg_wdata[0];
        end
        WORD_CTRL: begin
          control.refresh_en <= cfg_wdata[0];
          control.rfm_en <= cfg_wdata[1];
          control.qos_age <= cfg_wdata[15:8];
          control.miss_age <= cfg_wdata[23:16];
        end
        WORD_DRAIN: begin
          control.wr_high <= cfg_wdata[5:0];
          control.wr_low <= cfg_wdata[13:8];
        end
        WORD_MR4: begin
          control.mr4_op <= cfg_wdata[2:0];
        end
        WORD_RFM: begin
          control.raa_imt <= cfg_wdata[7:0];
          control.raa_mmt <= cfg_wdata[15:8];
        end
        WORD_MAP0_FIELDS: begin
          map0 <= fields_write(map0, cfg_wdata);
        end
        WORD_MAP0_HASH: begin
          map0 <= hash_write(map0, cfg_wdata);
        end
        WORD_MAP1_FIELDS: begin
          map1 <= fields_write(map1, cfg_wdata);
        end
        WORD_MAP1_HASH: begin
          map1 <= hash_write(map1, cfg_wdata);
        end
        default: begin
          if (word[5:3] == BLOCK_SET0) begin
            set0 <= timing_write(set0, word[2:0], cfg_wdata);
          end else if (word[5:3] == BLOCK_SET1) begin
            set1 <= timing_write(set1, word[2:0], cfg_wdata);
          end
        end
      endcase
    end
  end

  // shadow transfer
  // the request toggle and the served reload follow the controller's reset only, so a register
  // reset alone neither starts a transfer nor loses a reload that the controller asked for
  assign apply_write = write_access & (word == WORD_APPLY) & cfg_wdata[0];
  assign reload_pending = reload_req_seen ^ reload_taken;
  assign apply_wanted = apply_write | apply_pending;
  assign transfer_start = ~transfer_busy & ~mc_rst_in_cfg & ~rst & (reload_pending | (apply_wanted & ~switch_active));
  assign switch_active = switch_busy_seen | switch_pending;

  // an APPLY written during a rate switch waits for its end, because the switch reads the shadows
  always_ff @(posedge clk) begin
    if (rst || mc_rst_in_cfg) begin
      apply_pending <= 1'b0;
    end else if (transfer_start) begin
      apply_pending <= 1'b0;
    end else if (apply_write) begin
      apply_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (mc_rst_in_cfg) begin
      transfer_req_toggle <= 1'b0;
      reload_taken <= 1'b0;
    end else if (transfer_start) begin
      transfer_req_toggle <= ~transfer_req_toggle;
      reload_taken <= reload_req_seen;
    end
  end

  // the MR4 code in force is the one of the last completed transfer, and the shadows keep it across
  // a register reset. it is loaded a cycle after the transfer ends, so the transfer reads as busy
  // for that cycle too.
  always_ff @(posedge clk) begin
    transfer_busy_last <= transfer_busy;
  end

  assign transfer_shown = transfer_busy | transfer_busy_last | apply_pending;

  always_ff @(posedge clk) begin
    if (mc_rst_in_cfg) begin
      mr4_in_force <= MR4_RESET;
    end else if (transfer_busy_last && !transfer_busy) begin
      mr4_in_force <= control.mr4_op;
    end
  end

  // rate switch request
  // a switch is requested while TARGET differs from MODE.CURRENT, through controller resets and
  // through a switch already under way, once TARGET has been written. a register reset returns
  // TARGET without a write, and the request waits for the next write.
  always_ff @(posedge clk) begin
    if (rst)
      switch_armed <= 1'b0;
    else if (write_access && word == WORD_MODE)
      switch_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      switch_pending <= 1'b0;
    else
      switch_pending <= switch_armed && mode_current != mode_target;
  end

  assign switch_request = switch_pending;

  // MODE.CURRENT write-back
  // the value is held by the controller until the acknowledge, so it is sampled without a synchronizer.
  // during a controller reset the acknowledge is parked at the controller's reset value and nothing is taken.
  assign mode_capture = ~mc_rst_in_cfg & (mode_write_seen ^ mode_write_ack_toggle);

  always_ff @(posedge clk) begin
    if (mc_rst_in_cfg) begin
      mode_write_ack_toggle <= 1'b0;
    end else if (mode_capture) begin
      mode_write_ack_toggle <= mode_write_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst && mc_rst_in_cfg) begin
      mode_current <= MODE_HI;
    end else if (mode_capture) begin
      mode_current <= mode_write_value;
    end
  end

endmodule
