package yerres_pkg;

  // request and record fields
  localparam int ADDR_W = 34;
  localparam int ID_W = 7;
  localparam int LEN_W = 4;
  localparam int REQ_W = 46;
  localparam int CMD_W = 48;
  localparam int BANK_W = 4;
  localparam int ROW_W = 18;
  localparam int COL_W = 6;
  localparam int NUM_BANKS = 16;
  localparam int NUM_GROUPS = 4;

  // request word in the ingress FIFOs: {qos, len, id, addr}
  localparam int REQ_ADDR_LSB = 0;
  localparam int REQ_ID_LSB = 34;
  localparam int REQ_LEN_LSB = 41;
  localparam int REQ_QOS_BIT = 45;

  // issue record and completion: {write, id, len, addr}
  localparam int REC_ADDR_LSB = 0;
  localparam int REC_LEN_LSB = 34;
  localparam int REC_ID_LSB = 38;
  localparam int REC_WRITE_BIT = 45;

  // command bus opcodes, cmd_data[47:44]
  localparam logic [3:0] OP_ACT = 4'h1;
  localparam logic [3:0] OP_RD = 4'h2;
  localparam logic [3:0] OP_WR = 4'h3;
  localparam logic [3:0] OP_PRE = 4'h4;
  localparam logic [3:0] OP_PREA = 4'h5;
  localparam logic [3:0] OP_REFPB = 4'h6;
  localparam logic [3:0] OP_RFM = 4'h7;
  localparam logic [3:0] OP_MODE = 4'h8;

  // command bus fields
  localparam int CMD_OP_LSB = 44;
  localparam int CMD_MODE_BIT = 43;
  localparam int CMD_BANK_LSB = 38;
  localparam int CMD_ROW_LSB = 20;
  localparam int CMD_COL_LSB = 14;
  localparam int CMD_TARGET_BIT = 0;

  // issued command by type, with the banks of each type one-hot
  typedef struct packed {
    logic read;
    logic write;
    logic activate;
    logic precharge;
    logic precharge_all;
    logic refresh;
    logic refpb;
    logic [NUM_BANKS-1:0] read_banks;
    logic [NUM_BANKS-1:0] write_banks;
    logic [NUM_BANKS-1:0] activate_banks;
    logic [NUM_BANKS-1:0] precharge_banks;
    logic [NUM_BANKS-1:0] refresh_banks;
  } issue_select_t;

  // operating modes
  localparam logic MODE_HI = 1'b0;
  localparam logic MODE_LO = 1'b1;

  typedef struct packed {
    logic [7:0] rcd;
    logic [7:0] rp;
    logic [7:0] ras;
    logic [7:0] rc;
    logic [7:0] rtp;
    logic [7:0] wr;
    logic [7:0] wl;
    logic [7:0] bl;
    logic [7:0] ccd_l;
    logic [7:0] ccd_s;
    logic [7:0] rrd_l;
    logic [7:0] rrd_s;
    logic [7:0] wtr_l;
    logic [7:0] wtr_s;
    logic [7:0] rtw;
    logic [7:0] faw;
    logic [7:0] rfcpb;
    logic [15:0] refi;
  } timing_set_t;

  typedef struct packed {
    logic [5:0] col_lsb;
    logic [5:0] bank_lsb;
    logic [5:0] row_lsb;
    logic [3:0] hash_en;
    logic [5:0] hash_lsb;
  } address_map_t;

  typedef struct packed {
    logic refresh_en;
    logic rfm_en;
    logic [7:0] qos_age;
    logic [7:0] miss_age;
    logic [5:0] wr_high;
    logic [5:0] wr_low;
    logic [2:0] mr4_op;
    logic [7:0] raa_imt;
    logic [7:0] raa_mmt;
  } control_t;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_MODE = 8'h08;
  localparam logic [7:0] REG_APPLY = 8'h0C;
  localparam logic [7:0] REG_CTRL = 8'h10;
  localparam logic [7:0] REG_DRAIN = 8'h14;
  localparam logic [7:0] REG_MR4 = 8'h18;
  localparam logic [7:0] REG_RFM = 8'h1C;
  localparam logic [7:0] REG_MAP0_FIELDS = 8'h20;
  localparam logic [7:0] REG_MAP0_HASH = 8'h24;
  localparam logic [7:0] REG_MAP1_FIELDS = 8'h28;
  localparam logic [7:0] REG_MAP1_HASH = 8'h2C;
  localparam logic [7:0] REG_SET0_BASE = 8'h40;
  localparam logic [7:0] REG_SET1_BASE = 8'h60;
  localparam logic [31:0] ID_VALUE = 32'h5953_4331;

  localparam logic [2:0] MR4_RESET = 3'b011;

  // reset values: set 0 at 1.25 ns, set 1 at 2.5 ns, fields in declaration order
  localparam timing_set_t SET0_RESET = {
    8'd15, 8'd15, 8'd34, 8'd48,
    8'd6, 8'd28, 8'd9, 8'd2,
    8'd4, 8'd2, 8'd4, 8'd4,
    8'd8, 8'd5, 8'd12, 8'd16,
    8'd112, 16'd195
  };

  localparam timing_set_t SET1_RESET = {
    8'd8, 8'd8, 8'd17, 8'd24,
    8'd3, 8'd14, 8'd5, 8'd2,
    8'd2, 8'd2, 8'd2, 8'd2,
    8'd4, 8'd4, 8'd8, 8'd8,
    8'd56, 16'd98
  };

  localparam address_map_t MAP0_RESET = {6'd5, 6'd11, 6'd15, 4'hF, 6'd15};

  localparam address_map_t MAP1_RESET = {6'd5, 6'd11, 6'd15, 4'h0, 6'd15};

  localparam control_t CONTROL_RESET = {1'b1, 1'b1, 8'd16, 8'd32, 6'd24, 6'd8, MR4_RESET, 8'd32, 8'd96};

endpackage
