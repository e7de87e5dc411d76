module yerres_sched_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_log::*;
  import yerres_tb_pkg::*;

  // clocks and resets
  logic clk_hi;
  logic clk_lo;
  logic clk_fab;
  logic clk_cfg;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic rst_fab_n = 1'b0;
  logic rst_mc_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  clock_source hi_source (.half_ps(625), .clk(clk_hi));
  clock_source lo_source (.half_ps(1250), .clk(clk_lo));
  clock_source fab_source (.half_ps(500), .clk(clk_fab));
  clock_source cfg_source (.half_ps(2500), .clk(clk_cfg));

  // scan clock, started and stopped low
  bit scan_running;

  always begin
    wait (scan_running);
    scan_clk = 1'b1;
    #(5.0);
    scan_clk = 1'b0;
    #(5.0);
  end

  // the pass-through and register models run on the block's clock roots, which take scan_clk in test mode
  wire fab_root = test_mode ? scan_clk : clk_fab;
  wire cfg_root = test_mode ? scan_clk : clk_cfg;

  // ports of the block
  logic fab_rd_valid;
  logic fab_rd_ready;
  logic [33:0] fab_rd_addr;
  logic [6:0] fab_rd_id;
  logic [3:0] fab_rd_len;
  logic fab_rd_qos;
  logic fab_wr_valid;
  logic fab_wr_ready;
  logic [33:0] fab_wr_addr;
  logic [6:0] fab_wr_id;
  logic [3:0] fab_wr_len;
  logic fab_wr_qos;
  logic fab_iss_valid;
  logic [45:0] fab_iss_record;
  logic fab_iss_ready;
  logic fab_cpl_valid;
  logic [45:0] fab_cpl_record;
  logic fab_cpl_ready;
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cmd_valid;
  logic [47:0] cmd_data;
  logic tag_valid;
  logic tag_write;
  logic [6:0] tag_id;
  logic [3:0] tag_len;
  logic clk_mc_out;
  logic pt_in_valid;
  logic [255:0] pt_in_data;
  logic [23:0] pt_in_side;
  logic pt_in_credit;
  logic pt_out_valid;
  logic [255:0] pt_out_data;
  logic [23:0] pt_out_side;
  logic pt_out_credit;

  yerres_sched dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_fab(clk_fab),
    .clk_cfg(clk_cfg),
    .rst_fab_n(rst_fab_n),
    .rst_mc_n(rst_mc_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fab_rd_valid(fab_rd_valid),
    .fab_rd_ready(fab_rd_ready),
    .fab_rd_addr(fab_rd_addr),
    .fab_rd_id(fab_rd_id),
    .fab_rd_len(fab_rd_len),
    .fab_rd_qos(fab_rd_qos),
    .fab_wr_valid(fab_wr_valid),
    .fab_wr_ready(fab_wr_ready),
    .fab_wr_addr(fab_wr_addr),
    .fab_wr_id(fab_wr_id),
    .fab_wr_len(fab_wr_len),
    .fab_wr_qos(fab_wr_qos),
    .fab_iss_valid(fab_iss_valid),
    .fab_iss_record(fab_iss_record),
    .fab_iss_ready(fab_iss_ready),
    .fab_cpl_valid(fab_cpl_valid),
    .fab_cpl_record(fab_cpl_record),
    .fab_cpl_ready(fab_cpl_ready),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .tag_valid(tag_valid),
    .tag_write(tag_write),
    .tag_id(tag_id),
    .tag_len(tag_len),
    .clk_mc_out(clk_mc_out),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_in_side(pt_in_side),
    .pt_in_credit(pt_in_credit),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .pt_out_side(pt_out_side),
    .pt_out_credit(pt_out_credit)
  );

  // logic behind the request ports
  // after rst_fab_n rises, the controller side leaves the reset no earlier than the second clk_mc
  // edge after the second clk_fab edge, and after rst_mc_n rises the controller reset ends no
  // earlier than the tenth clk_mc edge after the third clk_fab edge (specification, section
  // Resets). A transfer at or before that edge meets FIFO logic in reset. While a pin is low the
  // drivers judge ready themselves.
  int release_fab_edges [2] = '{2, 3};
  int release_mc_edges [2] = '{2, 10};
  longint release_done_ps [2] = '{-1, -1};

  always @(rst_fab_n or rst_mc_n) begin
    if (!rst_fab_n) begin
      release_fab_edges[0] = 2;
      release_mc_edges[0] = 2;
    end
    if (!rst_mc_n) begin
      release_fab_edges[1] = 3;
      release_mc_edges[1] = 10;
    end
  end

  always @(posedge clk_fab)
    for (int pin = 0; pin < 2; pin++)
      if (release_fab_edges[pin] > 0 && (pin ? rst_mc_n : rst_fab_n))
        release_fab_edges[pin]--;

  always @(posedge clk_mc_out)
    for (int pin = 0; pin < 2; pin++)
      if (release_fab_edges[pin] == 0 && release_mc_edges[pin] > 0) begin
        release_mc_edges[pin]--;
        if (release_mc_edges[pin] == 0)
          release_done_ps[pin] = now_ps();
      end

  function automatic bit behind_in_reset();
    for (int pin = 0; pin < 2; pin++)
      if (release_mc_edges[pin] > 0 || release_done_ps[pin] == now_ps())
        return 1'b1;
    return 1'b0;
  endfunction

  // bench components
  wire fab_resets_low = !(rst_fab_n && rst_mc_n);

  request_driver read_port (
    .clk(clk_fab), .write_channel(1'b0), .resets_low(fab_resets_low), .ready(fab_rd_ready),
    .valid(fab_rd_valid), .addr(fab_rd_addr), .id(fab_rd_id), .len(fab_rd_len), .qos(fab_rd_qos)
  );

  request_driver write_port (
    .clk(clk_fab), .write_channel(1'b1), .resets_low(fab_resets_low), .ready(fab_wr_ready),
    .valid(fab_wr_valid), .addr(fab_wr_addr), .id(fab_wr_id), .len(fab_wr_len), .qos(fab_wr_qos)
  );

  record_sink issue_sink (
    .clk(clk_fab), .completion(1'b0), .resets_low(fab_resets_low), .fabric_reset_low(!rst_fab_n),
    .valid(fab_iss_valid), .record(fab_iss_record), .ready(fab_iss_ready)
  );

  record_sink completion_sink (
    .clk(clk_fab), .completion(1'b1), .resets_low(fab_resets_low), .fabric_reset_low(!rst_fab_n),
    .valid(fab_cpl_valid), .record(fab_cpl_record), .ready(fab_cpl_ready)
  );

  register_master registers (
    .clk(cfg_root), .rst_n(rst_cfg_n), .req(cfg_req), .write(cfg_write), .addr(cfg_addr),
    .wdata(cfg_wdata), .ack(cfg_ack), .rdata(cfg_rdata)
  );

  command_monitor monitor (
    .clk(clk_mc_out), .cmd_valid(cmd_valid), .cmd_data(cmd_data), .tag_valid(tag_valid),
    .tag_write(tag_write), .tag_id(tag_id), .tag_len(tag_len)
  );

  clock_monitor mc_clock (.clk(clk_mc_out));

  dram_checker protocol ();

  scoreboard board ();

  pass_through_check pass_through (
    .clk(fab_root), .rst_n(rst_fab_n),
    .in_valid(pt_in_valid), .in_data(pt_in_data), .in_side(pt_in_side), .in_credit(pt_in_credit),
    .out_valid(pt_out_valid), .out_data(pt_out_data), .out_side(pt_out_side), .out_credit(pt_out_credit)
  );

  // clk_mc_out against scan_clk in test mode
  bit scan_follow;
  longint scan_rises;
  longint follow_rises;

  always @(posedge scan_clk)
    if (scan_follow)
      scan_rises++;

  always @(posedge clk_mc_out)
    if (scan_follow)
      follow_rises++;

  always @(scan_clk or clk_mc_out) begin
    #(0.01);
    if (scan_follow && clk_mc_out !== scan_clk)
      fail("test mode", $sformatf("clk_mc_out %b while scan_clk is %b (clk_hi %s, clk_lo %s)", clk_mc_out, scan_clk,
                                  pick(hi_source.running, "running", "stopped"), pick(lo_source.running, "running", "stopped")));
  end

  // rising edges of the two PLLs and of clk_mc_out
  longint hi_rise_ps = -1;
  longint lo_rise_ps = -1;
  longint mc_rise_ps = -1;

  always @(posedge clk_hi)
    hi_rise_ps = now_ps();

  always @(posedge clk_lo)
    lo_rise_ps = now_ps();

  always @(posedge clk_mc_out)
    mc_rise_ps = now_ps();

  function automatic string clock_name(bit in_mode);
    return in_mode ? "clk_lo" : "clk_hi";
  endfunction

  function automatic bit on_mode_clock(bit in_mode, longint t);
    return (in_mode ? lo_rise_ps : hi_rise_ps) == t;
  endfunction

  // every command is launched and captured on rising edges of the clock of its mode (bit 43), except
  // that MODE may be captured on the new clock
  bit capture_pending;
  bit capture_mode;
  longint capture_launch_ps;
  string capture_name;

  always @(negedge clk_mc_out) begin
    capture_pending = 1'b0;
    if (monitor.judging && !test_mode && cmd_valid === 1'b1) begin
      capture_mode = cmd_data[43];
      capture_launch_ps = mc_rise_ps;
      capture_name = $sformatf("%s bank %0d in %s", op_name(cmd_data[47:44]), cmd_data[41:38], pick(capture_mode, "16-bank mode", "bank-group mode"));
      if (!on_mode_clock(capture_mode, mc_rise_ps))
        fail("command bus", $sformatf("%s launched at %0.3f ns on a clk_mc_out edge that is not a %s edge",
                                      capture_name, mc_rise_ps / 1000.0, clock_name(capture_mode)));
      capture_pending = cmd_data[47:44] != OP_MODE;
    end
  end

  always @(posedge clk_mc_out) begin
    #(0.01);
    if (capture_pending && !test_mode && !on_mode_clock(capture_mode, mc_rise_ps))
      fail("command bus", $sformatf("%s launched at %0.3f ns is captured at %0.3f ns on a clk_mc_out edge that is not a %s edge",
                                    capture_name, capture_launch_ps / 1000.0, mc_rise_ps / 1000.0, clock_name(capture_mode)));
    capture_pending = 1'b0;
  end

  // clk_mc_out against the selected PLL, edge for edge
  bit pll_follow;
  bit follow_mode;
  longint follow_edges;

  always @(posedge clk_hi) begin
    #(0.01);
    if (pll_follow && !follow_mode)
      follow_edge(hi_rise_ps);
  end

  always @(posedge clk_lo) begin
    #(0.01);
    if (pll_follow && follow_mode)
      follow_edge(lo_rise_ps);
  end

  always @(posedge clk_mc_out) begin
    #(0.01);
    if (pll_follow && !on_mode_clock(follow_mode, mc_rise_ps))
      fail("clk_mc_out", $sformatf("rising edge at %0.3f ns that is not a %s edge, with %s selected",
                                   mc_rise_ps / 1000.0, clock_name(follow_mode), clock_name(follow_mode)));
  end

  function automatic void follow_edge(longint t);
    follow_edges++;
    if (mc_rise_ps != t)
      fail("clk_mc_out", $sformatf("no rising edge with the %s edge at %0.3f ns (last one at %0.3f ns)",
                                   clock_name(follow_mode), t / 1000.0, mc_rise_ps / 1000.0));
  endfunction

  // register file as written by the bench
  words_t model;

  string test_name;
  longint watchdog_ns;
  bit egress_bound_on;

  // ---------------------------------------------------------------- registers

  function automatic logic [31:0] expected_status();
    logic [2:0] mr4 = protocol.shadow[protocol.settled % 16][R_MR4][2:0];
    return {27'd0, mr4 == 3'b000, mr4 == 3'b111, 2'b00, protocol.mode};
  endfunction

  task automatic reg_write(int word, logic [31:0] value);
    logic [31:0] unused;
    if (word == R_MODE) begin
      protocol.target_written = 1'b1;
      protocol.switch_request_ps = now_ps();
    end
    registers.access(1'b1, 8'(word * 4), value, unused);
    model[word] = (model[word] & ~write_mask(word)) | (value & write_mask(word));
  endtask

  task automatic reg_read(int word, output logic [31:0] value);
    registers.access(1'b0, 8'(word * 4), 32'($urandom), value);
  endtask

  task automatic reg_expect(int word, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(word, value);
    if (value != expected)
      fail("registers", $sformatf("%s: address 0x%02h reads 0x%08h, expected 0x%08h", what, word * 4, value, expected));
  endtask

  task automatic apply();
    protocol.announce_request = 1'b1;
    reg_write(R_APPLY, 32'd1);
    apply_wait();
  endtask

  task automatic apply_wait();
    logic [31:0] value;
    int polls;
    do begin
      reg_read(R_APPLY, value);
      polls++;
      if (polls > 2000)
        fail("registers", "APPLY still busy after 2000 reads");
    end while (value[0]);
    if (value != 32'd0)
      fail("registers", $sformatf("APPLY reads 0x%08h when the transfer is done", value));
    protocol.settle_request = 1'b1;
  endtask

  task automatic switch_mode(bit target);
    logic [31:0] value;
    int polls;
    mc_clock.steady = 1'b0;
    reg_write(R_MODE, {31'd0, target});
    do begin
      reg_read(R_MODE, value);
      polls++;
      if (polls > 2000)
        fail("rate switch", $sformatf("MODE.CURRENT not %0d after 2000 reads", target));
    end while (value[8] != target);
    if (protocol.mode != target)
      fail("rate switch", $sformatf("MODE.CURRENT changed without a MODE command (MODE reads 0x%08h, %0d switches seen)", value, protocol.switches));
    if (value != {23'd0, target, 7'd0, target})
      fail("registers", $sformatf("MODE reads 0x%08h after the switch", value));
    repeat (4) @(posedge clk_mc_out);
    mc_clock.steady = 1'b1;
  endtask

  // ---------------------------------------------------------------- resets

  task automatic power_on();
    model = '0;
    for (int w = 0; w < NUM_WORDS; w++)
      model[w] = reset_value(w);
    #(60.0 + $urandom_range(999) / 1000.0);
    monitor.judging = 1'b1;
    protocol.quiet = 1'b1;
    #(10.0);
    reset_phase();
    rst_cfg_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_mc_n = 1'b1;
    protocol.power_on_request = 1'b1;
    pass_through.judging = 1'b1;
    issue_sink.judging = 1'b1;
    completion_sink.judging = 1'b1;
    repeat (8) @(posedge clk_mc_out);
    mc_clock.judging = 1'b1;
    mc_clock.steady = 1'b1;
    wait_ready(2000);
  endtask

  task automatic wait_ready(int limit_ns);
    fork
      wait (fab_rd_ready && fab_wr_ready);
      begin
        #(limit_ns * 1.0);
        fail("reset", $sformatf("fab_rd_ready and fab_wr_ready not both high within %0d ns", limit_ns));
      end
    join_any
    disable fork;
  endtask

  // reset pins move between clk_fab edges, so the bench and the block agree on the edge that saw them
  task automatic reset_phase();
    @(negedge clk_fab);
    #(0.1 + $urandom_range(300) / 1000.0);
  endtask

  // a request waits at each port through the reset, so the first cycle with ready high transfers it
  function automatic void present_across_reset();
    send(1'b0, 4'($urandom), home_row[0], 6'd1, 7'd127, 1'b1);
    send(1'b1, 4'($urandom), home_row[0], 6'd2, 7'd127, 1'b1);
  endfunction

  task automatic reset_fab(real hold_ns);
    longint prea = protocol.commands[OP_PREA];
    reset_phase();
    board.reset_asserted();
    egress_bound_on = 1'b0;
    rst_fab_n = 1'b0;
    present_across_reset();
    #(hold_ns);
    rst_fab_n = 1'b1;
    board.reset_released();
    wait_ready(500);
    #(200.0);
    if (protocol.commands[OP_PREA] != prea)
      fail("fabric reset", "PREA after rst_fab_n alone, which leaves open banks open");
    egress_bound_on = 1'b1;
    restart_egress_count();
  endtask

  // the controller must be silent from the delay on, and a pulse that has ended by then is judged by
  // the restart alone
  int reset_count;

  task automatic quiet_after(real delay_ns);
    int episode = ++reset_count;
    fork
      begin
        #(delay_ns);
        if (!rst_mc_n && episode == reset_count)
          protocol.quiet = 1'b1;
      end
    join_none
  endtask

  task automatic reset_mc(real hold_ns, bit defer_quiet, bit with_requests = 1'b1);
    reset_phase();
    board.reset_asserted();
    egress_bound_on = 1'b0;
    rst_mc_n = 1'b0;
    if (with_requests)
      present_across_reset();
    quiet_after(defer_quiet ? hold_ns - 20.0 : 40.0);
    #(hold_ns);
    protocol.announce_request = 1'b1;
    protocol.settle_request = 1'b1;
    protocol.restart_request = 1'b1;
    rst_mc_n = 1'b1;
    board.reset_released();
    wait_ready(1000);
    egress_bound_on = 1'b1;
    restart_egress_count();
  endtask

  // rst_mc_n with rst_cfg_n returns the registers and MODE.CURRENT to their reset values, so the
  // controller restarts in func_hi
  longint entry_commands;

  task automatic reset_mc_cfg(real hold_ns, real cfg_delay_ns);
    longint issued;
    reset_phase();
    board.reset_asserted();
    egress_bound_on = 1'b0;
    mc_clock.steady = 1'b0;
    rst_mc_n = 1'b0;
    issued = protocol.commands.sum();
    present_across_reset();
    quiet_after(40.0);
    #(cfg_delay_ns);
    rst_cfg_n = 1'b0;
    #(hold_ns - cfg_delay_ns);
    entry_commands += protocol.commands.sum() - issued;
    for (int w = 0; w < NUM_WORDS; w++)
      model[w] = reset_value(w);
    protocol.power_on_request = 1'b1;
    rst_cfg_n = 1'b1;
    rst_mc_n = 1'b1;
    board.reset_released();
    wait_ready(1000);
    mc_cycles(4);
    mc_clock.steady = 1'b1;
    egress_bound_on = 1'b1;
    restart_egress_count();
  endtask

  // all three reset pins together, as at power-on
  task automatic reset_all();
    reset_phase();
    board.reset_asserted();
    egress_bound_on = 1'b0;
    rst_cfg_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_mc_n = 1'b0;
    power_on();
    board.reset_released();
    egress_bound_on = 1'b1;
    restart_egress_count();
  endtask

  // ---------------------------------------------------------------- traffic

  typedef enum int {
    PATTERN_NONE,
    PATTERN_HITS,
    PATTERN_RANDOM,
    PATTERN_SWITCH,
    PATTERN_MISSES,
    PATTERN_CONFLICTS
  } pattern_t;

  pattern_t pattern [2];
  int outstanding_cap [2] = '{24, 24};
  int stream_index [2];
  logic [17:0] home_row [16];
  logic [33:0] recent [$];

  function automatic void push(request_t request);
    if (request.write)
      write_port.queue.push_back(request);
    else
      read_port.queue.push_back(request);
  endfunction

  function automatic request_t make(bit write, logic [3:0] bank, logic [17:0] row, logic [5:0] column,
                                    logic [6:0] id, bit qos);
    request_t request;
    location_t location;
    location.bank = bank;
    location.row = row;
    location.column = column;
    request.write = write;
    request.addr = protocol.address_of(location);
    request.id = id;
    request.len = 4'($urandom);
    request.qos = qos;
    return request;
  endfunction

  function automatic void send(bit write, logic [3:0] bank, logic [17:0] row, logic [5:0] column, logic [6:0] id, bit qos);
    push(make(write, bank, row, column, id, qos));
  endfunction

  function automatic request_t next_request(bit write);
    request_t request;
    int k = stream_index[write]++;
    logic [3:0] bank;
    logic [17:0] row;
    case (pattern[write])
      PATTERN_HITS: begin
        bank = 4'((k % 4) * 4 + (k / 4) % 4);
        request = make(write, bank, home_row[bank], 6'($urandom), 7'($urandom_range(15)), 1'($urandom));
      end
      PATTERN_MISSES: begin
        bank = 4'($urandom_range(15));
        request = make(write, bank, 18'($urandom_range(7)) + 18'h100, 6'($urandom), 7'($urandom_range(31)), 1'($urandom));
      end
      PATTERN_CONFLICTS: begin
        bank = $urandom_range(1) ? 4'd5 : 4'd9;
        request = make(write, bank, 18'($urandom_range(7)) + 18'h300, 6'($urandom), 7'($urandom_range(31)), 1'($urandom));
      end
      PATTERN_SWITCH: begin
        request.write = write;
        request.addr = 34'({$urandom, $urandom}) & 34'h0_0001_FFFF;
        request.id = 7'($urandom_range(23));
        request.len = 4'($urandom);
        request.qos = 1'($urandom);
      end
      default: begin
        bank = 4'($urandom_range(15));
        row = $urandom_range(99) < 75 ? home_row[bank] : home_row[bank] + 18'($urandom_range(1, 3));
        // twelve IDs that between them set and clear every ID bit
        request = make(write, bank, row, 6'($urandom), 7'($urandom_range(11) * 37), 1'($urandom));
        if (recent.size() > 0 && $urandom_range(99) < 20)
          request.addr = recent[$urandom_range(recent.size() - 1)];
        recent.push_back(request.addr);
        if (recent.size() > 16)
          void'(recent.pop_front());
      end
    endcase
    return request;
  endfunction

  initial begin
    for (int b = 0; b < 16; b++)
      home_row[b] = 18'(b * 37 + 5);
  end

  for (genvar channel = 0; channel < 2; channel++) begin : streams
    always @(negedge clk_fab) begin
      if (pattern[channel] != PATTERN_NONE) begin
        if ((channel == 1 ? write_port.backlog() < 4 : read_port.backlog() < 4) &&
            board.channel_count[channel] < outstanding_cap[channel])
          push(next_request(1'(channel)));
      end
    end
  end

  function automatic void stop_traffic();
    pattern[0] = PATTERN_NONE;
    pattern[1] = PATTERN_NONE;
  endfunction

  task automatic wait_drained(int limit_ns);
    longint start = now_ps();
    while (read_port.backlog() > 0 || write_port.backlog() > 0 || !board.drained()) begin
      #(10.0);
      if (now_ps() - start > longint'(limit_ns) * 1000)
        fail("scoreboard", $sformatf("%0d requests and %0d + %0d records outstanding after %0d ns",
                                     board.outstanding(), board.expected[0].size(), board.expected[1].size(), limit_ns));
    end
  endtask

  task automatic wait_quiet(int cycles);
    longint count;
    int calm = 0;
    longint start = now_ps();
    while (calm < cycles) begin
      if (now_ps() - start > 64'd20_000_000)
        fail("bench", $sformatf("no %0d quiet clk_mc cycles within 20 us", cycles));
      count = protocol.commands.sum();
      @(posedge clk_mc_out);
      #0.1;
      calm = (protocol.commands.sum() == count) ? calm + 1 : 0;
    end
  endtask

  task automatic mc_cycles(int count);
    repeat (count) @(posedge clk_mc_out);
  endtask

  // records owed to the egress ports never exceed what each FIFO holds: 32 words in the SRAM and
  // the output and skid registers. A record is written into its FIFO at the edge that loads its
  // command into cmd_, so the commands counted at the port are the records written.
  longint column_base;
  longint write_base;
  longint issue_base;
  longint completion_base;

  function automatic void restart_egress_count();
    column_base = protocol.column_commands;
    write_base = protocol.commands[OP_WR];
    issue_base = issue_sink.received;
    completion_base = completion_sink.received;
  endfunction

  always @(posedge clk_fab) begin
    if (egress_bound_on) begin
      if ((protocol.column_commands - column_base) - (issue_sink.received - issue_base) > 34)
        fail("egress", $sformatf("%0d column commands issued beyond the issue records taken",
                                 (protocol.column_commands - column_base) - (issue_sink.received - issue_base)));
      if ((protocol.commands[OP_WR] - write_base) - (completion_sink.received - completion_base) > 34)
        fail("egress", "write commands issued beyond the completions taken");
    end
  end

  // ---------------------------------------------------------------- runs

  task automatic settle_after_power_on();
    // the reset leaves every bank owing eight refreshes
    #(1500.0);
  endtask

  task automatic run_workload();
    longint columns;
    longint cycles;
    longint span;
    longint rate;
    settle_after_power_on();
    pattern[0] = PATTERN_HITS;
    pattern[1] = PATTERN_HITS;
    #(2000.0);
    pattern[1] = PATTERN_NONE;
    #(1000.0);
    monitor.start_window();
    mc_cycles(4000);
    monitor.counting = 1'b0;
    columns = monitor.window_columns;
    cycles = monitor.window_cycles;
    if (columns < 2)
      fail("workload", $sformatf("%0d column commands in the steady window", columns));

    // the rate is taken from the first to the last column command in the window, because a
    // count over a window of an odd number of cycles (3,999 here) moves by one with the phase of
    // a stream of one command every two cycles
    span = (monitor.window_last_ps - monitor.window_first_ps) / mode_period_ps(protocol.mode);
    rate = (columns - 1) * 1000 / span;
    $display("FIGURE column_per_kcycle %0d", rate);
    note($sformatf("steady window: %0d column commands and %0d others in %0d clk_mc cycles, %0d cycles from the first column command to the last",
                   columns, monitor.window_others, cycles, span));
    pattern[1] = PATTERN_HITS;
    #(1000.0);
    stop_traffic();
    wait_drained(20000);
    if (rate < 500)
      note("column rate below the goal of 500 per 1,000 cycles");
  endtask

  task automatic burst_once(bit in_mode, ref int lowest);
    int span;
    wait_drained(20000);
    wait_quiet(50);
    read_port.restart_window();
    write_port.restart_window();
    for (int n = 0; n < 32; n++) begin
      send(1'b0, 4'($urandom), home_row[n % 16], 6'(n), 7'(n % 8), 1'(n));
      send(1'b1, 4'($urandom), home_row[n % 16], 6'(n), 7'(n % 8 + 8), 1'(n));
    end
    fork
      wait (read_port.window_transfers == 32 && write_port.window_transfers == 32);
      begin
        #(2000.0);
        fail("burst", "32-request burst not accepted within 2 us");
      end
    join_any
    disable fork;
    for (int channel = 0; channel < 2; channel++) begin
      span = channel ? write_port.last_transfer_edge - write_port.first_transfer_edge + 1
                     : read_port.last_transfer_edge - read_port.first_transfer_edge + 1;
      note($sformatf("%s burst in %s: 32 requests in %0d clk_fab cycles", pick(channel, "write", "read"),
                     pick(in_mode, "func_lo", "func_hi"), span));
      if (32000 / span < lowest)
        lowest = 32000 / span;
      if (span != 32)
        fail("burst", $sformatf("%s burst into an empty block took %0d cycles, not 32", pick(channel, "write", "read"), span));
    end
    wait_drained(20000);

    // a longer burst fills the FIFO and queue
    for (int n = 0; n < 96; n++)
      send(1'(n % 2), 4'($urandom), home_row[n % 16] + 18'(n % 3), 6'(n), 7'(n % 16), 1'($urandom));
    wait_drained(40000);
  endtask

  task automatic run_burst();
    int lowest = 1000000;
    settle_after_power_on();
    burst_once(1'b0, lowest);
    switch_mode(1'b1);
    burst_once(1'b1, lowest);
    $display("FIGURE ingress_per_kcycle %0d", lowest);
  endtask

  // four activates to other closed banks, issued and served just before the measured request
  task automatic fill_activate_window(int measured);
    int others = 0;
    for (int b = 15; b >= 0; b--)
      if (others < 4 && b != measured && !protocol.open[b]) begin
        send(1'b0, 4'(b), 18'($urandom), 6'($urandom), 7'(64 + others), 1'b0);
        others++;
      end
    do @(negedge clk_fab);
    while (read_port.backlog() > 0 || board.outstanding() > 0);
  endtask

  task automatic latency_sweep(bit in_mode, int step_ps);
    longint worst = 0;
    longint limit = 2 * 1000 + 8 * mode_period_ps(in_mode);
    int transfers;
    for (int k = 0; k < 12; k++) begin
      int bank = -1;
      request_t request;
      for (int b = 0; b < 16; b++)
        if (bank < 0 && !protocol.open[(b + k) % 16])
          bank = (b + k) % 16;
      if (bank < 0) begin
        note("no closed bank left for the latency sweep");
        break;
      end
      fab_source.stretch_ps = step_ps;
      mc_cycles(20);

      // the first request meets a four-activate window that has just run out
      if (k == 0)
        fill_activate_window(bank);
      request = make(1'(k % 2), 4'(bank), 18'($urandom), 6'($urandom), 7'(k), 1'($urandom));
      transfers = k % 2 ? write_port.transfers : read_port.transfers;
      push(request);
      wait ((k % 2 ? write_port.transfers : read_port.transfers) != transfers);
      monitor.watch_from_ps = now_ps();
      monitor.watch_bank = bank;
      fork
        wait (monitor.watch_bank < 0);
        begin
          #(500.0);
          fail("latency", $sformatf("no command to bank %0d within 500 ns of the transfer", bank));
        end
      join_any
      disable fork;
      if (monitor.watch_op != OP_ACT)
        fail("latency", $sformatf("first command for a request to closed bank %0d is %s", bank, op_name(monitor.watch_op)));
      if (monitor.watch_result_ps > limit)
        fail("latency", $sformatf("ACT %0.3f ns after the transfer in %s, limit %0.3f ns (2 clk_fab + 8 clk_mc)",
                                  monitor.watch_result_ps / 1000.0, pick(in_mode, "func_lo", "func_hi"), limit / 1000.0));
      if (monitor.watch_result_ps > worst)
        worst = monitor.watch_result_ps;
      wait_drained(20000);
    end
    note($sformatf("idle latency in %s: worst %0.3f ns over the phase sweep, limit %0.3f ns",
                   pick(in_mode, "func_lo", "func_hi"), worst / 1000.0, limit / 1000.0));
  endtask

  task automatic run_latency();
    settle_after_power_on();
    model[R_CTRL][0] = 1'b0;
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    wait_quiet(200);
    latency_sweep(1'b0, 77);
    switch_mode(1'b1);
    wait_quiet(100);
    latency_sweep(1'b1, 157);
  endtask

  task automatic run_rate_switch();
    longint start;
    settle_after_power_on();
    model[R_MAP1_FIELDS] = {8'd0, 8'd17, 8'd5, 8'd11};
    model[R_MAP1_HASH] = {16'd0, 8'd13, 8'h5};
    reg_write(R_MAP1_FIELDS, model[R_MAP1_FIELDS]);
    reg_write(R_MAP1_HASH, model[R_MAP1_HASH]);
    apply();
    read_port.gap_percent = 80;
    write_port.gap_percent = 85;
    pattern[0] = PATTERN_SWITCH;
    pattern[1] = PATTERN_SWITCH;
    #(500.0);
    start = now_ps();
    for (int n = 0; n < 100; n++) begin
      #(100.0 + $urandom_range(200));
      cfg_source.stretch_ps = int'($urandom_range(4999));
      if (protocol.mode)
        hi_source.stretch_ps = int'($urandom_range(1249));
      else
        lo_source.stretch_ps = int'($urandom_range(2499));
      @(posedge clk_cfg);
      switch_mode(!protocol.mode);
    end
    note($sformatf("100 switches in %0d clk_lo cycles", (now_ps() - start) / 2500));
    if (now_ps() - start > 40000 * 2500)
      fail("rate switch", "100 switches took more than 40,000 clk_lo cycles");
    stop_traffic();
    wait_drained(20000);
    $display("FIGURE switch_gap_lo_cycles %0d", (protocol.worst_gap_ps + 2499) / 2500);
    note($sformatf("%0d switches, %0d requests issued to a bank other than the one they were accepted for",
                   protocol.switches, board.moved_banks));
    if (board.moved_banks == 0)
      fail("rate switch", "no queued request moved to another bank across a switch");

    // TARGET written during a controller reset and just before one, in both directions, and in the
    // last two cases written again once the ports are ready
    read_port.gap_percent = 90;
    write_port.gap_percent = 90;
    pattern[0] = PATTERN_SWITCH;
    pattern[1] = PATTERN_SWITCH;
    mc_clock.steady = 1'b0;
    for (int n = 0; n < 6; n++) begin
      #(300.0);
      switch_around_reset(!protocol.mode, n inside {2, 3, 5}, n >= 4);
    end
    mc_cycles(4);
    mc_clock.steady = 1'b1;
    stop_traffic();
    wait_drained(20000);
  endtask

  task automatic switch_around_reset(bit target, bit write_first, bit write_again);
    string what = $sformatf("MODE.TARGET %0d written %s rst_mc_n%s", target, pick(write_first, "just before", "during"),
                            pick(write_again, " and again after it", ""));
    if (write_first) begin
      reg_write(R_MODE, {31'd0, target});
      reset_mc(20.0, 1'b0);
    end else begin
      fork
        reset_mc(25.0, 1'b0);
        begin
          wait (!rst_mc_n);
          #(2.0 + $urandom_range(6000) / 1000.0);
          reg_write(R_MODE, {31'd0, target});
        end
      join
    end
    if (write_again)
      reg_write(R_MODE, {31'd0, target});
    switch_outcome(target, write_again, what);
  endtask

  // the switch is carried out, or dropped with STATUS idle and then started by a fresh write of
  // TARGET, and it never shows busy for more than 20 us
  task automatic switch_outcome(bit target, bit rewritten, string what);
    logic [31:0] status;
    longint busy_since = -1;
    bit dropped = 1'b0;
    forever begin
      reg_read(R_STATUS, status);
      if (status[1]) begin
        if (busy_since < 0)
          busy_since = now_ps();
        if (now_ps() - busy_since > 64'd20_000_000) begin
          fail("rate switch", $sformatf("%s: STATUS reads 0x%08h, a rate switch busy for 20 us%s", what, status,
                                        pick(rewritten, " after a fresh write of TARGET", "")));
          return;
        end
      end else if (status[0] == target) begin
        note($sformatf("%s: switch done%s", what, pick(dropped, " after it was dropped and TARGET written again", "")));
        break;
      end else if (rewritten) begin
        fail("rate switch", $sformatf("%s: STATUS reads 0x%08h, no switch after a fresh write of TARGET", what, status));
        return;
      end else begin
        busy_since = -1;
        reg_write(R_MODE, {31'd0, target});
        rewritten = 1'b1;
        dropped = 1'b1;
      end
    end
    reg_expect(R_MODE, {23'd0, target, 7'd0, target}, what);
    if (protocol.mode != target)
      fail("rate switch", $sformatf("%s: MODE.CURRENT changed without a MODE command", what));
  endtask

  task automatic run_reset_fab();
    settle_after_power_on();
    issue_sink.ready_percent = 70;
    completion_sink.ready_percent = 80;
    pattern[0] = PATTERN_RANDOM;
    pattern[1] = PATTERN_RANDOM;
    #(1500.0);
    reset_fab(20.0);
    #(1500.0);
    switch_mode(1'b1);
    #(1000.0);

    // in func_lo the fabric side leaves the reset well before the controller side
    for (int n = 0; n < 6; n++) begin
      reset_fab(30.0);
      #(300.0 + $urandom_range(300));
    end
    #(1000.0);
    stop_traffic();
    issue_sink.ready_percent = 100;
    completion_sink.ready_percent = 100;
    wait_drained(20000);
  endtask

  task automatic run_reset_mc();
    logic [31:0] value;
    settle_after_power_on();
    pattern[0] = PATTERN_RANDOM;
    pattern[1] = PATTERN_RANDOM;
    #(1500.0);
    follow_reset(60.0, 1'b0);
    #(2000.0);

    // func_lo with clk_hi stopped
    switch_mode(1'b1);
    hi_source.running = 1'b0;
    #(1000.0);
    reset_mc(80.0, 1'b0);
    #(2000.0);
    reg_expect(R_MODE, 32'h0000_0101, "after rst_mc_n in func_lo");
    hi_source.running = 1'b1;
    #(100.0);

    // a controller reset during a rate switch
    mc_clock.steady = 1'b0;
    reg_write(R_MODE, 32'd0);
    wait (protocol.mode == 1'b0);
    reset_mc(300.0, 1'b1);
    do reg_read(R_MODE, value); while (value[8] != 1'b0);
    if (value != 32'h0)
      fail("controller reset", $sformatf("MODE reads 0x%08h after a reset during a switch to func_hi", value));
    mc_cycles(4);
    mc_clock.steady = 1'b1;
    #(2000.0);

    // short resets that keep the mode, after a switch to func_lo and after a switch there and back
    read_port.gap_percent = 70;
    write_port.gap_percent = 70;
    foreach (follow_holds[n]) begin
      switch_mode(1'b1);
      #(200.0);
      follow_reset(follow_holds[n], 1'b0);
      switch_mode(1'b0);
      switch_mode(1'b1);
      switch_mode(1'b0);
      #(200.0);
      follow_reset(follow_holds[n], 1'b0);
    end
    switch_mode(1'b1);
    switch_mode(1'b0);
    #(200.0);
    follow_reset(30.0, 1'b1);
    reg_expect(R_MODE, 32'h0, "after rst_mc_n with rst_cfg_n in func_hi");

    // rst_mc_n with rst_cfg_n in func_lo under full traffic
    read_port.gap_percent = 0;
    write_port.gap_percent = 0;
    entry_commands = 0;
    for (int n = 0; n < 4; n++) begin
      switch_mode(1'b1);
      #(500.0 + $urandom_range(500));
      reset_mc_cfg(n % 2 ? 50.0 : 30.0, $urandom_range(5000) / 1000.0);
      reg_expect(R_MODE, 32'h0, "after rst_mc_n with rst_cfg_n in func_lo");
      #(300.0);
    end
    note($sformatf("%0d commands issued while rst_mc_n with rst_cfg_n was low in func_lo", entry_commands));
    if (entry_commands == 0)
      fail("controller reset", "no command issued between the fall of rst_mc_n and the controller reset in func_lo, so capture across it was not exercised");

    row_cycle_across_reset();
    stop_traffic();
    wait_drained(20000);
  endtask

  // clk_mc_out shows every edge of the running PLL through a controller reset that keeps the mode
  real follow_holds [3] = '{12.0, 26.0, 40.0};

  task automatic follow_reset(real hold_ns, bit with_cfg);
    follow_mode = protocol.mode;
    follow_edges = 0;
    pll_follow = 1'b1;
    if (with_cfg)
      reset_mc_cfg(hold_ns, 0.0);
    else
      reset_mc(hold_ns, 1'b0);
    mc_cycles(20);
    pll_follow = 1'b0;
    if (follow_edges < 20)
      fail("clk_mc_out", $sformatf("only %0d %s edges compared through a controller reset", follow_edges, clock_name(follow_mode)));
  endtask

  // with tRC far above tRAS + tRP, ACT to ACT of one bank keeps tRC across short controller resets
  task automatic row_cycle_across_reset();
    longint row_cycle_ps;
    longint last_activate [16];
    int running = 0;
    model[R_TS0 + 0] = {8'd255, 8'd1, 8'd3, 8'd3};
    model[R_TS0 + 1] = {8'd1, 8'd1, 8'd1, 8'd1};
    model[R_TS0 + 4] = 32'd4;
    for (int w = R_TS0; w < R_TS0 + 5; w++)
      reg_write(w, model[w]);
    apply();
    row_cycle_ps = longint'(timing_cycles(timing_set(model, 1'b0), model[R_MR4][2:0], 1'b0, T_RC)) * mode_period_ps(1'b0);
    read_port.gap_percent = 70;
    write_port.gap_percent = 70;
    pattern[0] = PATTERN_MISSES;
    pattern[1] = PATTERN_MISSES;
    for (int n = 0; n < 4; n++) begin
      #(500.0 + $urandom_range(300));
      for (int b = 0; b < 16; b++)
        last_activate[b] = protocol.act[b].valid ? protocol.act[b].t : -1;
      reset_mc(11.0 + $urandom_range(3000) / 1000.0, 1'b0);
      for (int b = 0; b < 16; b++)
        if (last_activate[b] >= 0 && protocol.restart_ps - last_activate[b] < row_cycle_ps)
          running++;
    end
    #(500.0);
    note($sformatf("tRC 255: %0d banks activated within tRC before a controller restart", running));
    if (running == 0)
      fail("controller reset", "no bank activated within tRC of a controller restart, so tRC across the reset was not exercised");
    stop_traffic();
    wait_drained(20000);
    for (int w = R_TS0; w < R_TS0 + 5; w++) begin
      model[w] = reset_value(w);
      reg_write(w, model[w]);
    end
    apply();
  endtask

  task automatic check_all_registers(string what);
    for (int w = 0; w < NUM_WORDS; w++) begin
      logic [31:0] expected;
      case (w)
        R_ID: expected = ID_VALUE;
        R_STATUS: expected = expected_status();
        R_MODE: expected = {23'd0, protocol.mode, 7'd0, model[R_MODE][0]};
        R_APPLY: expected = 32'd0;
        default: expected = model[w];
      endcase
      reg_expect(w, expected, what);
    end
  endtask

  task automatic run_reset_cfg();
    logic [31:0] value;
    int switches;
    settle_after_power_on();

    // a set that differs from the reset values and must stay in force
    model[R_TS0 + 2] = {8'd5, 8'd5, 8'd3, 8'd5};
    model[R_MR4] = 32'd7;
    model[R_CTRL] = 32'h0010_0803;
    for (int w = R_CTRL; w < NUM_WORDS; w++)
      if (write_mask(w) != 0)
        reg_write(w, model[w]);
    apply();
    reg_expect(R_STATUS, 32'h8, "MR4 111 in force");
    pattern[0] = PATTERN_HITS;
    pattern[1] = PATTERN_HITS;
    #(1000.0);

    // reset with a read held across it
    #($urandom_range(999) / 1000.0);
    rst_cfg_n = 1'b0;
    for (int w = 0; w < NUM_WORDS; w++)
      model[w] = reset_value(w);
    fork
      begin
        #(30.0);
        rst_cfg_n = 1'b1;
      end
    join_none
    reg_expect(R_ID, ID_VALUE, "read held across rst_cfg_n");
    check_all_registers("after rst_cfg_n");
    #(1000.0);
    apply();
    reg_expect(R_STATUS, 32'h0, "reset values in force");
    #(500.0);

    // in func_lo, MODE.CURRENT keeps the running mode and no switch starts
    switch_mode(1'b1);
    #(500.0);
    switches = protocol.switches;
    rst_cfg_n = 1'b0;
    #(25.0);
    rst_cfg_n = 1'b1;
    model[R_MODE] = '0;
    reg_expect(R_MODE, 32'h0000_0100, "MODE after rst_cfg_n in func_lo");
    reg_expect(R_STATUS, 32'h1, "STATUS after rst_cfg_n in func_lo");
    #(1500.0);
    if (protocol.switches != switches)
      fail("register reset", "rst_cfg_n alone started a rate switch");
    reg_write(R_MODE, 32'd1);
    protocol.target_written = 1'b0;
    #(300.0);
    if (protocol.switches != switches)
      fail("register reset", "a write of MODE.TARGET equal to MODE.CURRENT started a rate switch");
    switch_mode(1'b0);
    #(500.0);
    stop_traffic();
    wait_drained(20000);
  endtask

  task automatic run_random();
    settle_after_power_on();
    issue_sink.ready_percent = 60;
    completion_sink.ready_percent = 75;
    read_port.gap_percent = 40;
    write_port.gap_percent = 70;
    outstanding_cap[1] = 16;
    pattern[0] = PATTERN_RANDOM;
    pattern[1] = PATTERN_RANDOM;
    #(5000.0);

    // other watermarks and ages, applied under traffic
    model[R_DRAIN] = {16'd0, 8'd4, 8'd12};
    model[R_CTRL] = {8'd0, 8'd4, 8'd2, 8'h03};
    reg_write(R_DRAIN, model[R_DRAIN]);
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    #(4000.0);

    // egress held off: column commands stop when the FIFOs fill
    issue_sink.ready_percent = 0;
    #(1500.0);
    issue_sink.ready_percent = 100;
    completion_sink.ready_percent = 0;
    #(1500.0);
    completion_sink.ready_percent = 60;
    issue_sink.ready_percent = 60;
    switch_mode(1'b1);
    #(4000.0);
    stop_traffic();
    issue_sink.ready_percent = 100;
    completion_sink.ready_percent = 100;
    wait_drained(20000);
  endtask

  task automatic refresh_rate_window(int cycles, int interval, string what);
    longint first_count;
    longint count;
    wait_drained(20000);
    mc_cycles(1500);
    first_count = protocol.commands[OP_REFPB];
    mc_cycles(cycles);
    count = protocol.commands[OP_REFPB] - first_count;
    note($sformatf("%s: %0d REFPB in %0d idle cycles, one owed every %0d cycles", what, count, cycles, interval));
    if (count < cycles / interval - 3 || count > cycles / interval + 3)
      fail("refresh", $sformatf("%s: %0d REFPB in %0d idle cycles, expected %0d (+/- 3)", what, count, cycles, cycles / interval));
  endtask

  task automatic run_refresh();
    longint rfm_before;
    int owed;
    settle_after_power_on();
    refresh_after_reset();

    // MR4 111: quarter interval, derated timing
    model[R_TS0 + 5] = 32'd66;
    model[R_MR4] = 32'd7;
    reg_write(R_TS0 + 5, model[R_TS0 + 5]);
    reg_write(R_MR4, model[R_MR4]);
    apply();
    reg_expect(R_STATUS, 32'h8, "MR4 111");
    refresh_rate_window(3200, 16, "MR4 111, REFI 66");
    pattern[0] = PATTERN_RANDOM;
    pattern[1] = PATTERN_MISSES;
    #(4000.0);
    stop_traffic();
    wait_drained(20000);

    // MR4 000: four times the interval
    model[R_TS0 + 5] = 32'd4;
    model[R_MR4] = 32'd0;
    reg_write(R_TS0 + 5, model[R_TS0 + 5]);
    reg_write(R_MR4, model[R_MR4]);
    apply();
    reg_expect(R_STATUS, 32'h10, "MR4 000");
    refresh_rate_window(3200, 16, "MR4 000, REFI 4");
    pattern[0] = PATTERN_HITS;
    pattern[1] = PATTERN_HITS;
    #(4000.0);
    stop_traffic();
    wait_drained(20000);

    // MR4 010: twice the interval
    model[R_TS0 + 5] = 32'd10;
    model[R_MR4] = 32'd2;
    reg_write(R_TS0 + 5, model[R_TS0 + 5]);
    reg_write(R_MR4, model[R_MR4]);
    apply();
    reg_expect(R_STATUS, 32'h0, "MR4 010");
    refresh_rate_window(3200, 20, "MR4 010, REFI 10");

    // refresh management: row conflicts on two banks reach RAA_MMT between refreshes
    model[R_TS0 + 5] = reset_value(R_TS0 + 5);
    model[R_MR4] = reset_value(R_MR4);
    model[R_RFM] = {16'd0, 8'd10, 8'd4};
    reg_write(R_TS0 + 5, model[R_TS0 + 5]);
    reg_write(R_MR4, model[R_MR4]);
    reg_write(R_RFM, model[R_RFM]);
    apply();
    rfm_before = protocol.commands[OP_RFM];
    pattern[0] = PATTERN_CONFLICTS;
    pattern[1] = PATTERN_CONFLICTS;
    #(3000.0);
    stop_traffic();
    wait_drained(20000);
    note($sformatf("%0d RFM with RAA_IMT 4 and RAA_MMT 10", protocol.commands[OP_RFM] - rfm_before));
    if (protocol.commands[OP_RFM] == rfm_before)
      fail("refresh management", "no RFM while row conflicts on two banks reach RAA_MMT");

    // row misses over every bank with the same thresholds
    pattern[0] = PATTERN_MISSES;
    pattern[1] = PATTERN_MISSES;
    #(3000.0);
    stop_traffic();
    wait_drained(20000);

    // RFM_EN off while counts stand above RAA_IMT; a switch closes every bank, so owed RFM can go out once it is 1 again
    pattern[0] = PATTERN_CONFLICTS;
    #(500.0);
    stop_traffic();
    model[R_CTRL][1] = 1'b0;
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    wait_drained(20000);
    switch_mode(1'b1);
    mc_cycles(1500);
    rfm_before = protocol.commands[OP_RFM];
    owed = 0;
    for (int b = 0; b < 16; b++)
      if (protocol.raa[b] >= 4 && !protocol.open[b])
        owed++;
    model[R_CTRL][1] = 1'b1;
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    mc_cycles(1500);
    note($sformatf("%0d closed banks at RAA_IMT or above with RFM_EN 0, %0d RFM once it is 1 again", owed, protocol.commands[OP_RFM] - rfm_before));
    if (owed > 0 && protocol.commands[OP_RFM] == rfm_before)
      fail("refresh management", "owed RFM not issued to idle closed banks after RFM_EN returns to 1");
    switch_mode(1'b0);
    model[R_RFM] = reset_value(R_RFM);
    reg_write(R_RFM, model[R_RFM]);
    apply();

    // REF_EN off
    model[R_CTRL][1:0] = 2'b10;
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    rfm_before = protocol.commands[OP_REFPB];
    mc_cycles(2000);
    if (protocol.commands[OP_REFPB] != rfm_before)
      fail("refresh", "REFPB while CTRL.REF_EN is 0");
    model[R_CTRL][1:0] = 2'b11;
    model[R_TS0 + 5] = reset_value(R_TS0 + 5);
    model[R_MR4] = reset_value(R_MR4);
    reg_write(R_CTRL, model[R_CTRL]);
    reg_write(R_TS0 + 5, model[R_TS0 + 5]);
    reg_write(R_MR4, model[R_MR4]);
    apply();
    refresh_rate_window(3200, 195, "reset values");
  endtask

  // An idle controller reset: every bank owes eight refreshes and nothing more in the first
  // rotation, and activation counts start at RAA_MMT, so every RFM that they owe goes out.
  task automatic refresh_after_reset();
    longint interval_ps = longint'(refresh_interval(model[R_TS0 + 5], model[R_MR4][2:0])) * mode_period_ps(1'b0);
    longint managed;
    int bank;
    wait_drained(20000);
    reset_mc(60.0, 1'b0, 1'b0);
    #((protocol.restart_ps + interval_ps * 31 / 2 - now_ps()) / 1000.0);
    for (int b = 0; b < 16; b++)
      if (protocol.refreshes[b] - protocol.refreshes_at_restart[b] != 8)
        fail("refresh", $sformatf("bank %0d received %0d REFPB in the first 15 refresh intervals after the controller reset, not 8",
                                  b, protocol.refreshes[b] - protocol.refreshes_at_restart[b]));
    bank = protocol.unserved_rfm();
    if (bank >= 0)
      fail("refresh management", $sformatf("closed idle bank %0d still owes an RFM (RAA %0d) after the controller reset", bank, protocol.raa[bank]));

    // RAA_MMT 255 and RAA_IMT 8 take each count through 31 steps, over every bit above bit 2
    model[R_RFM] = {16'd0, 8'd255, 8'd8};
    model[R_TS0 + 4] = 32'd20;
    reg_write(R_RFM, model[R_RFM]);
    reg_write(R_TS0 + 4, model[R_TS0 + 4]);
    apply();
    reset_mc(60.0, 1'b0, 1'b0);
    managed = protocol.commands[OP_RFM];
    mc_cycles(4000);
    bank = protocol.unserved_rfm();
    if (bank >= 0)
      fail("refresh management", $sformatf("closed idle bank %0d still owes an RFM (RAA %0d, RAA_IMT 8) after a reset to RAA_MMT 255",
                                           bank, protocol.raa[bank]));
    note($sformatf("%0d RFM after a reset to RAA_MMT 255 with RAA_IMT 8", protocol.commands[OP_RFM] - managed));
    model[R_RFM] = reset_value(R_RFM);
    model[R_TS0 + 4] = reset_value(R_TS0 + 4);
    reg_write(R_RFM, model[R_RFM]);
    reg_write(R_TS0 + 4, model[R_TS0 + 4]);
    apply();
  endtask

  // refresh management pressure
  localparam int PRESSURE_TRAFFIC_NS = 20_000;

  // with queues and ingress FIFOs full, these thresholds take 10 to 17 us to drain when no bank
  // loops on ACT, PRE and RFM. 30 us leaves margin over the seeds, and with the refresh phase
  // draining in a few us it keeps all four phases inside the watchdog.
  localparam int PRESSURE_DRAIN_NS = 30_000;

  // REFPB right after a precharge of its bank, and those whose row took no column command
  bit row_used [16];
  bit closed [16];
  bit closed_unused [16];
  longint closing_refreshes;
  longint unused_row_refreshes;

  always @(negedge clk_mc_out)
    if (cmd_valid === 1'b1 && !test_mode) begin
      int bank = int'(cmd_data[41:38]);
      case (cmd_data[47:44])
        OP_ACT: begin
          row_used[bank] = 1'b0;
          closed[bank] = 1'b0;
        end
        OP_RD, OP_WR: row_used[bank] = 1'b1;
        OP_PRE: begin
          closed[bank] = 1'b1;
          closed_unused[bank] = !row_used[bank];
        end
        OP_REFPB: begin
          if (closed[bank]) begin
            closing_refreshes++;
            if (closed_unused[bank])
              unused_row_refreshes++;
          end
          closed[bank] = 1'b0;
        end
        OP_RFM: closed[bank] = 1'b0;
        default: ;
      endcase
    end

  // each phase starts with the activation counts paid down, as after power-on. The block gives a
  // due RFM to an idle bank, so 1 us without an RFM leaves every count under RAA_IMT. Counts left
  // at up to RAA_MMT 96 would take a bank 47 urgent RFMs at RAA_MMT 3, about 6.6 us in which the
  // queues can fill with that bank's requests and no column command issues.
  localparam int PRESSURE_QUIET_NS = 1_000;
  localparam int PRESSURE_SETTLE_NS = 40_000;

  task automatic pressure_settle(string what);
    longint start_ps = now_ps();
    longint quiet_ps = now_ps();
    longint managements = protocol.commands[OP_RFM];
    while (now_ps() - quiet_ps < longint'(PRESSURE_QUIET_NS) * 1000) begin
      #(10.0);
      if (protocol.commands[OP_RFM] != managements) begin
        managements = protocol.commands[OP_RFM];
        quiet_ps = now_ps();
      end
      if (now_ps() - start_ps > longint'(PRESSURE_SETTLE_NS) * 1000) begin
        fail("refresh management", $sformatf("before %s: RFM still issuing %0d us after the last phase drained",
                                             what, PRESSURE_SETTLE_NS / 1000));
        return;
      end
    end
  endtask

  task automatic pressure_phase(logic [7:0] imt, logic [7:0] mmt, int offer_percent, int banks [$], int rows);
    string what = $sformatf("RAA_IMT %0d, RAA_MMT %0d, REFI %0d", imt, mmt, model[R_TS0 + 5]);
    longint start_ps;
    longint stop_ps;
    longint activates [2];
    longint columns [2];
    longint managements [2];
    longint refreshes [2];
    longint closing = closing_refreshes;
    longint unused = unused_row_refreshes;
    bit late;

    pressure_settle(what);
    start_ps = now_ps();
    activates[0] = protocol.commands[OP_ACT];
    columns[0] = protocol.column_commands;
    managements[0] = protocol.commands[OP_RFM];
    refreshes[0] = protocol.commands[OP_REFPB];
    model[R_RFM] = {16'd0, mmt, imt};
    reg_write(R_RFM, model[R_RFM]);
    apply();

    // each channel offers a request in a share of the clk_fab cycles and holds it until taken
    read_port.gap_percent = 100 - offer_percent;
    write_port.gap_percent = 100 - offer_percent;
    stop_ps = now_ps() + longint'(PRESSURE_TRAFFIC_NS) * 1000;
    while (now_ps() < stop_ps) begin
      @(negedge clk_fab);
      for (int channel = 0; channel < 2; channel++)
        if ((channel ? write_port.backlog() : read_port.backlog()) == 0) begin
          int bank = banks[$urandom_range(banks.size() - 1)];
          send(1'(channel), 4'(bank), home_row[bank] + 18'($urandom_range(rows - 1)), 6'($urandom),
               7'($urandom_range(7)), 1'($urandom));
        end
    end

    // drain
    activates[1] = protocol.commands[OP_ACT];
    columns[1] = protocol.column_commands;
    managements[1] = protocol.commands[OP_RFM];
    refreshes[1] = protocol.commands[OP_REFPB];
    while (read_port.backlog() > 0 || write_port.backlog() > 0 || !board.drained()) begin
      #(10.0);
      if (now_ps() - stop_ps > longint'(PRESSURE_DRAIN_NS) * 1000) begin
        late = 1'b1;
        fail("refresh management", $sformatf("%s: %0d requests outstanding %0d us after the requests stopped, with %0d column commands against %0d ACT, %0d RFM and %0d REFPB since",
                                             what, board.outstanding(), PRESSURE_DRAIN_NS / 1000, protocol.column_commands - columns[1],
                                             protocol.commands[OP_ACT] - activates[1], protocol.commands[OP_RFM] - managements[1],
                                             protocol.commands[OP_REFPB] - refreshes[1]));
        break;
      end
    end
    if (!late)
      note($sformatf("%s: %0d column commands against %0d ACT, %0d RFM and %0d REFPB (%0d right after a PRE of the bank, %0d of them closing a row that took no column command) in %0.3f us, drained %0.3f us after the requests stopped",
                     what, protocol.column_commands - columns[0],
                     protocol.commands[OP_ACT] - activates[0], protocol.commands[OP_RFM] - managements[0],
                     protocol.commands[OP_REFPB] - refreshes[0], closing_refreshes - closing, unused_row_refreshes - unused,
                     (now_ps() - start_ps) / 1.0e6, (now_ps() - stop_ps) / 1.0e6));
    read_port.gap_percent = 0;
    write_port.gap_percent = 0;
  endtask

  task automatic run_rfm_pressure();
    longint closing;
    settle_after_power_on();
    pressure_phase(8'd38, 8'd2, 10, '{0, 7, 10, 15}, 3);
    pressure_phase(8'd2, 8'd96, 10, '{0, 7, 10, 15}, 3);
    pressure_phase(8'd2, 8'd3, 40, '{1, 7, 11}, 4);

    // refresh urgency at the reset RFM thresholds
    // REFI 16 owes each bank a refresh every 256 cycles, about twice tRFCpb and tRP, so a bank
    // under traffic turns urgent every 320 ns and still keeps half its time for rows.
    model[R_TS0 + 5] = 32'd16;
    reg_write(R_TS0 + 5, model[R_TS0 + 5]);
    closing = closing_refreshes;
    pressure_phase(8'd32, 8'd96, 10, '{0, 7, 10, 15}, 3);
    if (closing_refreshes == closing)
      fail("refresh", "REFI 16: no REFPB right after a PRE of its bank, so no bank under traffic turned urgent");
    model[R_TS0 + 5] = reset_value(R_TS0 + 5);
    reg_write(R_TS0 + 5, model[R_TS0 + 5]);
    apply();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pattern_word;
    settle_after_power_on();
    check_all_registers("reset values");

    // every word written with ones, zeros and noise; the two low address bits are ignored
    for (int w = 0; w < NUM_WORDS; w++) begin
      if (w == R_MODE || w == R_APPLY)
        continue;
      for (int n = 0; n < 3; n++) begin
        logic [31:0] unused;
        pattern_word = n == 0 ? 32'hFFFF_FFFF : n == 1 ? 32'h0 : $urandom;
        registers.access(1'b1, 8'(w * 4 + n), pattern_word, unused);
        model[w] = (model[w] & ~write_mask(w)) | (pattern_word & write_mask(w));
        registers.access(1'b0, 8'(w * 4 + 3 - n), 32'($urandom), value);
        case (w)
          R_ID: pattern_word = ID_VALUE;
          R_STATUS: pattern_word = expected_status();
          default: pattern_word = model[w];
        endcase
        if (value != pattern_word)
          fail("registers", $sformatf("address 0x%02h reads 0x%08h after a write, expected 0x%08h", w * 4, value, pattern_word));
      end
    end
    for (int w = 0; w < NUM_WORDS; w++)
      if (write_mask(w) != 0 && w != R_MODE) begin
        model[w] = reset_value(w);
        reg_write(w, model[w]);
      end
    check_all_registers("restored");

    // writes wait for a transfer in progress, and a write after APPLY is not in it
    model[R_MR4] = 32'd0;
    reg_write(R_MR4, model[R_MR4]);
    protocol.announce_request = 1'b1;
    reg_write(R_APPLY, 32'd1);
    model[R_MR4] = 32'd7;
    reg_write(R_MR4, model[R_MR4]);
    reg_expect(R_STATUS, 32'h10, "write after APPLY");
    protocol.settle_request = 1'b1;
    apply();
    reg_expect(R_STATUS, 32'h8, "second APPLY");

    // APPLY during a switch is carried out after it
    mc_clock.steady = 1'b0;
    reg_write(R_MODE, 32'd1);
    reg_read(R_STATUS, value);
    if (value[1] == 1'b0 && value[0] == 1'b0)
      fail("registers", "STATUS shows neither a rate switch in progress nor the new mode after a write of MODE.TARGET");
    model[R_MR4] = 32'd3;
    reg_write(R_MR4, model[R_MR4]);
    apply();
    do reg_read(R_MODE, value); while (value[8] != 1'b1);
    mc_cycles(4);
    mc_clock.steady = 1'b1;
    reg_expect(R_STATUS, 32'h1, "APPLY during a switch");

    // a second write of TARGET during a switch is acted on after it
    mc_clock.steady = 1'b0;
    reg_write(R_MODE, 32'd0);
    reg_write(R_MODE, 32'd1);
    wait (protocol.switches >= 2);
    mc_cycles(20);
    if (protocol.switches < 3) begin
      fork
        wait (protocol.switches >= 3);
        begin
          #(3000.0);
          fail("rate switch", "a second write of MODE.TARGET during a switch was not acted on");
        end
      join_any
      disable fork;
    end
    do reg_read(R_MODE, value); while (value != 32'h0000_0101);
    mc_cycles(4);
    mc_clock.steady = 1'b1;

    // the applied timing and map come into force
    model[R_TS1 + 2] = {8'd3, 8'd3, 8'd4, 8'd4};
    model[R_MAP1_FIELDS] = {8'd0, 8'd16, 8'd6, 8'd12};
    model[R_MAP1_HASH] = {16'd0, 8'd20, 8'hA};
    model[R_CTRL] = 32'h0008_0403;
    reg_write(R_TS1 + 2, model[R_TS1 + 2]);
    reg_write(R_MAP1_FIELDS, model[R_MAP1_FIELDS]);
    reg_write(R_MAP1_HASH, model[R_MAP1_HASH]);
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    pattern[0] = PATTERN_HITS;
    pattern[1] = PATTERN_HITS;
    #(2000.0);
    stop_traffic();
    wait_drained(20000);

    // refresh off
    model[R_CTRL][0] = 1'b0;
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    value = 32'(protocol.commands[OP_REFPB]);
    mc_cycles(1000);
    if (32'(protocol.commands[OP_REFPB]) != value)
      fail("registers", "REFPB after CTRL.REF_EN 0 was applied");
    model[R_CTRL][0] = 1'b1;
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    switch_mode(1'b0);
    status_after_apply();
    check_all_registers("end");
  endtask

  // STATUS or APPLY read one to three clk_cfg cycles after the APPLY acknowledge shows the transfer
  // busy until the new MR4 code is in force
  task automatic status_after_apply();
    logic [2:0] codes [6] = '{3'd7, 3'd3, 3'd0, 3'd7, 3'd0, 3'd3};
    int early = 0;
    read_port.gap_percent = 80;
    write_port.gap_percent = 80;
    pattern[0] = PATTERN_RANDOM;
    pattern[1] = PATTERN_RANDOM;
    for (int n = 0; n < 24; n++) begin
      logic [2:0] code;
      int delay;
      bit via_apply;
      logic [31:0] expected;
      logic [31:0] value;
      code = codes[n % 6];
      delay = n % 3 + 1;
      via_apply = 1'((n / 3) % 2);
      expected = {27'd0, code == 3'b000, code == 3'b111, 2'b00, protocol.mode};
      model[R_MR4] = 32'(code);
      reg_write(R_MR4, model[R_MR4]);
      cfg_source.stretch_ps = int'($urandom_range(4999));
      @(posedge clk_cfg);
      protocol.announce_request = 1'b1;
      reg_write(R_APPLY, 32'd1);
      repeat (delay - 1) @(negedge cfg_root);
      reg_read(via_apply ? R_APPLY : R_STATUS, value);
      if (!value[via_apply ? 0 : 2]) begin
        early++;
        if (via_apply)
          reg_read(R_STATUS, value);
        if (value != expected)
          fail("registers", $sformatf("%s read %0d clk_cfg cycles after the APPLY acknowledge shows the transfer done, and STATUS reads 0x%08h with MR4 %03b applied (expected 0x%08h)",
                                      pick(via_apply, "APPLY", "STATUS"), delay, value, code, expected));
      end
      apply_wait();
      reg_expect(R_STATUS, expected, $sformatf("MR4 %03b applied", code));
    end
    note($sformatf("%0d of 24 reads just after an APPLY acknowledge found the transfer done", early));
    stop_traffic();
    wait_drained(20000);
    read_port.gap_percent = 0;
    write_port.gap_percent = 0;
    model[R_MR4] = reset_value(R_MR4);
    reg_write(R_MR4, model[R_MR4]);
    apply();
  endtask

  // ---------------------------------------------------------------- test mode

  task automatic functional_clocks(bit hi, bit lo, bit fab, bit cfg);
    hi_source.running = hi;
    lo_source.running = lo;
    fab_source.running = fab;
    cfg_source.running = cfg;
    #(10.0);
  endtask

  // test_mode changes only while every functional clock is stopped. The fabric and register clocks
  // stay stopped in test mode, so those ports can move only on scan_clk. Capture (scan_en 0) comes
  // first, while the flops still hold functional state, then shift with clk_hi and clk_lo running
  // and stopped in turn. The register and record ports are judged again only after the power-on
  // reset that follows: on a netlist with scan chains, shift leaves chain data in their output
  // flops, and a record taken then would stay in the scoreboard across the reset.
  task automatic test_mode_episode();
    longint beats;
    wait_drained(20000);
    wait_quiet(50);
    monitor.judging = 1'b0;
    mc_clock.judging = 1'b0;
    mc_clock.steady = 1'b0;
    egress_bound_on = 1'b0;
    functional_clocks(1'b0, 1'b0, 1'b0, 1'b0);
    test_mode = 1'b1;
    scan_running = 1'b1;
    functional_clocks(1'b1, 1'b1, 1'b0, 1'b0);
    repeat (3) @(posedge scan_clk);
    scan_rises = 0;
    follow_rises = 0;
    scan_follow = 1'b1;

    // capture
    beats = pass_through.beats;
    reg_expect(R_ID, ID_VALUE, "read on scan_clk in test mode");
    reg_expect(R_MODE, {23'd0, protocol.mode, 7'd0, model[R_MODE][0]}, "read on scan_clk in test mode");
    repeat (16) @(posedge scan_clk);
    if (pass_through.beats == beats)
      fail("test mode", "no pass-through beat checked on scan_clk");
    pass_through.judging = 1'b0;
    registers.judging = 1'b0;
    issue_sink.judging = 1'b0;
    completion_sink.judging = 1'b0;

    // shift
    scan_en = 1'b1;
    for (int step = 0; step < 4; step++) begin
      functional_clocks(step == 0 || step == 3, step < 2, 1'b0, 1'b0);
      repeat (12) @(posedge scan_clk);
    end
    scan_follow = 1'b0;
    note($sformatf("test mode from %s: %0d scan_clk and %0d clk_mc_out rising edges",
                   pick(protocol.mode, "func_lo", "func_hi"), scan_rises, follow_rises));
    if (follow_rises != scan_rises)
      fail("test mode", $sformatf("%0d clk_mc_out rising edges for %0d of scan_clk", follow_rises, scan_rises));

    functional_clocks(1'b0, 1'b0, 1'b0, 1'b0);
    scan_running = 1'b0;
    wait (!scan_clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    functional_clocks(1'b1, 1'b1, 1'b1, 1'b1);
  endtask

  // A tRC still running at the first switch after a reset must keep its length in nanoseconds. With
  // tRC at 200 cycles the first command in the new mode waits on it, so a count kept in the wrong unit
  // across the switch doubles the rest of the wait and breaks the 64 clk_lo cycle budget. New refresh
  // debt is off, so that no refresh can be that first command.
  task automatic timer_across_switch();
    longint activates = protocol.commands[OP_ACT];
    longint act_ps;
    model[R_CTRL][0] = 1'b0;
    model[R_TS0] = {8'd200, model[R_TS0][23:0]};
    reg_write(R_CTRL, model[R_CTRL]);
    reg_write(R_TS0, model[R_TS0]);
    apply();
    wait_quiet(300);
    send(1'b0, 4'd5, 18'h40, 6'd1, 7'd5, 1'b0);
    wait (protocol.commands[OP_ACT] != activates);
    act_ps = protocol.act[5].t;
    wait_drained(20000);
    if (now_ps() < act_ps + 110_000)
      #((act_ps + 110_000 - now_ps()) / 1000.0);
    protocol.worst_gap_ps = 0;
    fork
      begin
        #(30.0);
        send(1'b0, 4'd5, 18'h50, 6'd2, 7'd6, 1'b0);
      end
    join_none
    switch_mode(1'b1);
    wait_drained(20000);
    note($sformatf("ACT to bank 5 %0.3f ns after the one before the switch, %0.3f ns after the last precharge",
                   (protocol.act[5].t - act_ps) / 1000.0, protocol.worst_gap_ps / 1000.0));
    if (protocol.worst_gap_ps == 0)
      fail("rate switch", "no request waited across the switch, so its gap was not measured");
    model[R_CTRL] = reset_value(R_CTRL);
    model[R_TS0] = reset_value(R_TS0);
    reg_write(R_CTRL, model[R_CTRL]);
    reg_write(R_TS0, model[R_TS0]);
    apply();
  endtask

  task automatic run_test_mode();
    settle_after_power_on();
    for (int from_mode = 0; from_mode < 2; from_mode++) begin
      if (from_mode == 1)
        switch_mode(1'b1);
      pattern[0] = PATTERN_RANDOM;
      pattern[1] = PATTERN_RANDOM;
      #(1000.0);
      stop_traffic();
      test_mode_episode();
      // after shift the flops hold chain data, and the ports mean nothing until the power-on
      // reset that test mode ends with (interface, Scan)
      reset_all();
      registers.judging = 1'b1;
      reg_expect(R_MODE, 32'h0, "after test mode and a power-on reset");
    end
    settle_after_power_on();
    pattern[0] = PATTERN_RANDOM;
    pattern[1] = PATTERN_RANDOM;
    #(1000.0);
    stop_traffic();
    wait_drained(20000);
    timer_across_switch();
  endtask

  // ---------------------------------------------------------------- directed

  task automatic expect_order(bit write, int first_id, int second_id, string what);
    if (board.issue_ps[write][first_id] == 0 || board.issue_ps[write][second_id] == 0)
      fail("directed", $sformatf("%s: a request never issued", what));
    else if (board.issue_ps[write][first_id] > board.issue_ps[write][second_id])
      fail("directed", $sformatf("%s: ID %0d issued at %0.3f ns after ID %0d at %0.3f ns", what,
                                 first_id, board.issue_ps[write][first_id] / 1000.0,
                                 second_id, board.issue_ps[write][second_id] / 1000.0));
  endtask

  // hold the issue records until column commands stop, queue the case, then release
  task automatic stall_egress(bit write = 1'b0);
    longint count;
    issue_sink.ready_percent = 0;
    for (int n = 0; n < 40; n++)
      send(write, 4'd12, home_row[12], 6'(n), 7'(n % 8), 1'b0);
    do begin
      count = protocol.column_commands;
      mc_cycles(100);
    end while (protocol.column_commands != count || read_port.backlog() > 0 || write_port.backlog() > 0);
  endtask

  task automatic release_egress();
    board.issue_order.delete();
    board.logging = 1'b1;
    issue_sink.expect_run(board.expected[0].size());
    issue_sink.ready_percent = 100;
    wait_drained(20000);
    board.logging = 1'b0;
  endtask

  function automatic void expect_first(bit write, int id, string what);
    int first = board.issue_order.size() > 0 ? board.issue_order[0] : -1;
    if (first / 128 != int'(write) || (id >= 0 && first % 128 != id))
      fail("directed", $sformatf("%s: the first column command after the stall is %s ID %0d", what,
                                 pick(first >= 128, "a write", "a read"), first % 128));
  endfunction

  function automatic int issue_position(int key);
    foreach (board.issue_order[n])
      if (board.issue_order[n] == key)
        return n;
    return -1;
  endfunction

  task automatic run_priority();
    // the high class first, then the low class oldest first
    model[R_CTRL][15:8] = 8'd255;
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    stall_egress();
    for (int n = 0; n < 6; n++)
      send(1'b0, 4'd13, home_row[13], 6'(n), 7'(90 + n), 1'b0);
    send(1'b0, 4'd13, home_row[13], 6'd6, 7'd96, 1'b1);
    mc_cycles(300);
    release_egress();
    expect_first(1'b0, 96, "high QoS against older low QoS");
    for (int n = 0; n < 5; n++)
      if (issue_position(90 + n) > issue_position(91 + n))
        fail("directed", $sformatf("low QoS ID %0d issued before the older ID %0d", 91 + n, 90 + n));

    // an aged low-class request counts as high class
    model[R_CTRL][15:8] = 8'd1;
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    stall_egress();
    send(1'b0, 4'd13, home_row[13], 6'd7, 7'd100, 1'b0);
    mc_cycles(300);
    send(1'b0, 4'd13, home_row[13], 6'd8, 7'd101, 1'b1);
    mc_cycles(20);
    release_egress();
    if (issue_position(100) > issue_position(101))
      fail("directed", "a younger high QoS read issued before a low QoS read older than QOS_AGE x 16 cycles");

    // writes are preferred from WR_HIGH queued writes on, reads otherwise
    model[R_CTRL] = reset_value(R_CTRL);
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    stall_egress();
    for (int n = 0; n < 4; n++)
      send(1'b0, 4'd14, home_row[14], 6'(n), 7'(110 + n), 1'b1);
    mc_cycles(20);
    for (int n = 0; n < 26; n++)
      send(1'b1, 4'd15, home_row[15], 6'(n), 7'(n), 1'b0);
    mc_cycles(300);
    release_egress();
    expect_first(1'b1, -1, "26 queued writes against older reads");
    stall_egress();
    for (int n = 0; n < 4; n++)
      send(1'b1, 4'd15, home_row[15], 6'(n), 7'(30 + n), 1'b1);
    mc_cycles(20);
    for (int n = 0; n < 4; n++)
      send(1'b0, 4'd14, home_row[14], 6'(n), 7'(114 + n), 1'b0);
    mc_cycles(300);
    release_egress();
    expect_first(1'b0, -1, "4 queued writes against younger reads");
  endtask

  // With one record port's ready held low from an empty FIFO, row hits over the four bank groups
  // of func_hi issue column commands at the rate that tCCD_S allows (one every two cycles at its
  // reset value, one every cycle at 1 cycle) until the pick sees too few free words in the FIFO.
  // The commands picked before the pick sees the free count must still find room, so at most 34
  // column commands issue, the FIFO's 32 words and the two registers outside the SRAM, and every
  // record comes out in order once ready rises.
  task automatic egress_stall_at_rate(bit completion);
    longint columns;
    longint taken;
    longint count;
    string port = pick(completion, "completion port", "issue-record port");
    string commands = pick(completion, "write commands", "column commands");
    wait_drained(20000);
    if (protocol.mode != 1'b0)
      fail("directed", "the egress stall at the column rate needs func_hi's bank groups");
    columns = completion ? protocol.commands[OP_WR] : protocol.column_commands;
    taken = completion ? completion_sink.received : issue_sink.received;
    if (completion)
      completion_sink.ready_percent = 0;
    else
      issue_sink.ready_percent = 0;
    monitor.start_window();
    for (int n = 0; n < 48; n++) begin
      int bank = (n % 4) * 4 + (n / 4) % 4;
      send(completion, 4'(bank), home_row[bank], 6'(n), 7'(n), 1'b0);
    end
    do begin
      count = protocol.column_commands;
      mc_cycles(100);
    end while (protocol.column_commands != count);
    monitor.counting = 1'b0;
    count = (completion ? protocol.commands[OP_WR] : protocol.column_commands) - columns
          - ((completion ? completion_sink.received : issue_sink.received) - taken);
    note($sformatf("%s stalled from empty: %0d %s issued, %0d column commands in %0d clk_mc cycles from the first to the last, %0d other commands",
                   port, count, commands, monitor.window_columns,
                   (monitor.window_last_ps - monitor.window_first_ps) / mode_period_ps(protocol.mode), monitor.window_others));
    if (count > 34)
      fail("directed", $sformatf("%0d %s issued into the stalled %s, whose FIFO holds 34 records", count, commands, port));
    if (completion) begin
      completion_sink.expect_run(count > 34 ? 34 : int'(count));
      completion_sink.ready_percent = 100;
    end else begin
      issue_sink.expect_run(count > 34 ? 34 : int'(count));
      issue_sink.ready_percent = 100;
    end
    wait_drained(20000);
  endtask

  // A queued request whose bank no other request uses must get its own activate after a switch.
  // The stalled requests sit in bank 12, which is bank 13 under the other map, and row bits 3:0
  // are zero so that the hash moves no bank.
  task automatic switch_with_single_requests(bit write);
    int count = 0;
    stall_egress(!write);
    for (int b = 0; b < 16; b++)
      if (b != 12 && b != 13) begin
        send(write, 4'(b), 18'(16 * (b + 3)), 6'(b), 7'(50 + b), 1'($urandom));
        count++;
      end
    mc_cycles(300);
    switch_mode(!protocol.mode);
    release_egress();
    note($sformatf("%0d %s, each alone in its bank, issued across a rate switch", count, pick(write, "writes", "reads")));
  endtask

  // a bank that serves a hot row is not closed for a miss before the miss has waited MISS_AGE x 16
  // cycles, less one tick, unless a refresh or RFM closes it
  task automatic aged_miss_floor(bit write, logic [3:0] bank);
    bit hot = 1'b1;
    longint floor_ps = longint'(16 * (int'(model[R_CTRL][23:16]) - 1)) * mode_period_ps(protocol.mode);
    fork
      while (hot) begin
        @(negedge clk_fab);
        if ((write ? write_port.backlog() : read_port.backlog()) < 2)
          send(write, bank, 18'h7, 6'($urandom), 7'(20 + $urandom_range(7)), 1'b1);
      end
      begin
        for (int n = 0; n < 8; n++) begin
          longint accepted_at;
          longint managed;
          longint closed;
          int id = 40 + n;
          #(300.0);
          send(write, bank, 18'h9 + 18'(n), 6'(n), 7'(id), 1'b0);
          wait (board.pending[write][id].size() > 0);
          accepted_at = board.pending[write][id][0].accepted_ps;
          managed = protocol.managements[bank];
          closed = protocol.precharges[bank];
          #((accepted_at + floor_ps - now_ps()) / 1000.0);
          closed = protocol.precharges[bank] - closed;

          // the refresh that follows an urgent close comes tRP later
          mc_cycles(64);
          if (closed != 0 && protocol.managements[bank] == managed)
            fail("directed", $sformatf("hot bank %0d precharged within %0.3f ns of a %s miss to it, before MISS_AGE x 16 cycles",
                                       bank, floor_ps / 1000.0, pick(write, "write", "read")));
          wait (board.issue_ps[write][id] > accepted_at);
        end
        hot = 1'b0;
      end
    join
    wait_drained(20000);
  endtask

  // The first request waits tRFCpb in an empty queue, and the hit that follows it later must
  // still link to it by ID.
  task automatic same_id_behind_refresh(bit write, logic [6:0] id);
    longint refreshes = protocol.commands[OP_REFPB];
    send(1'b0, 4'd11, 18'h30, 6'd1, 7'd9, 1'b0);
    wait_drained(20000);
    do begin
      refreshes = protocol.commands[OP_REFPB];
      wait (protocol.commands[OP_REFPB] != refreshes);
    end while (protocol.refreshed_bank == 11);
    send(write, 4'(protocol.refreshed_bank), 18'h12, 6'd2, id, 1'b0);
    #(10.0);
    send(write, 4'd11, 18'h30, 6'd3, id, 1'b0);
    wait_drained(20000);
  endtask

  task automatic run_directed();
    longint start;
    longint accepted_at;
    settle_after_power_on();

    // same-ID conflict followed by a hit, row opened by another ID and by the same ID
    for (int variant = 0; variant < 2; variant++) begin
      send(1'b0, 4'd2, 18'h22, 6'd1, variant ? 7'd1 : 7'd9, 1'b0);
      wait_drained(20000);
      send(1'b0, 4'd2, 18'h11, 6'd2, 7'd1, 1'b0);
      send(1'b0, 4'd2, 18'h22, 6'd3, 7'd1, 1'b0);
      send(1'b1, 4'd2, 18'h22, 6'd4, 7'd1, 1'b0);
      send(1'b1, 4'd2, 18'h11, 6'd5, 7'd1, 1'b0);
      send(1'b1, 4'd2, 18'h22, 6'd6, 7'd1, 1'b0);
      wait_drained(20000);
    end

    // a request held by its bank's refresh, then a same-ID hit to an open bank, with every ID bit set and then clear
    for (int variant = 0; variant < 4; variant++)
      same_id_behind_refresh(1'(variant % 2), variant < 2 ? 7'h7F : 7'h00);

    run_priority();

    // back-to-back same-ID requests to an open row, more than the queue holds
    for (int n = 0; n < 80; n++) begin
      send(1'b0, 4'd6, 18'h44, 6'(n), 7'd3, 1'b0);
      send(1'b1, 4'd7, 18'h44, 6'(n), 7'd3, 1'b1);
    end
    wait_drained(20000);

    // the same with distinct IDs in one class: oldest first through full queues
    board.in_order = '{1'b1, 1'b1};
    board.last_serial = '{-1, -1};
    for (int n = 0; n < 80; n++) begin
      send(1'b0, 4'd6, 18'h45, 6'(n), 7'(n), 1'b1);
      send(1'b1, 4'd7, 18'h45, 6'(n), 7'(n), 1'b1);
    end
    wait_drained(20000);
    board.in_order = '{1'b0, 1'b0};
    foreach (board.issue_ps[c, i])
      board.issue_ps[c][i] = 0;

    // inserts around the precharge of a bank
    for (int offset = 0; offset < 6; offset++) begin
      send(1'b0, 4'd8, 18'h100 + 18'(offset), 6'd1, 7'd70, 1'b0);
      send(1'b0, 4'd8, 18'h200 + 18'(offset), 6'd2, 7'd71, 1'b0);
      repeat (offset * 4) @(posedge clk_fab);
      for (int n = 0; n < 16; n++) begin
        send(1'b0, 4'd8, 18'h100 + 18'(offset), 6'(n), 7'(72 + n), 1'b0);
        send(1'b1, 4'd8, 18'h100 + 18'(offset), 6'(n), 7'(72 + n), 1'b0);
      end
      wait_drained(20000);
    end

    // a single-ID stream of hits over 16 open banks keeps one column command per two cycles
    model[R_CTRL][0] = 1'b0;
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    for (int b = 0; b < 16; b++)
      send(1'b0, 4'(b), home_row[b], 6'd0, 7'(100 + b), 1'b0);
    wait_drained(20000);
    wait_quiet(50);
    monitor.start_window();
    for (int n = 0; n < 64; n++) begin
      int bank = (n % 4) * 4 + (n / 4) % 4;
      send(1'b0, 4'(bank), home_row[bank], 6'(n), 7'd101, 1'b0);
    end
    wait_drained(20000);
    monitor.counting = 1'b0;
    note($sformatf("single-ID stream: 64 column commands in %0.3f ns, %0d other commands",
                   (monitor.window_last_ps - monitor.window_first_ps) / 1000.0, monitor.window_others));
    if (monitor.window_others != 0)
      fail("directed", $sformatf("%0d activates or precharges during a single-ID stream of hits to open banks", monitor.window_others));
    if (monitor.window_last_ps - monitor.window_first_ps > (2 * 63 + 4) * 1250)
      fail("directed", "single-ID stream of hits slower than one column command per two cycles");
    model[R_CTRL][0] = 1'b1;
    reg_write(R_CTRL, model[R_CTRL]);
    apply();

    // each egress FIFO stalled from empty under hits at the column rate, with tCCD_L and tCCD_S
    // at their reset values (4 and 2 cycles) and at 1 cycle, the least that the registers take
    egress_stall_at_rate(1'b0);
    egress_stall_at_rate(1'b1);
    model[R_TS0 + 2][15:0] = 16'h0101;
    reg_write(R_TS0 + 2, model[R_TS0 + 2]);
    apply();
    egress_stall_at_rate(1'b0);
    egress_stall_at_rate(1'b1);
    model[R_TS0 + 2] = reset_value(R_TS0 + 2);
    reg_write(R_TS0 + 2, model[R_TS0 + 2]);
    apply();

    // hot row against an urgent refresh and an aged miss
    model[R_TS0 + 5] = 32'd24;
    model[R_CTRL] = {8'd0, 8'd4, 8'd16, 8'h03};
    reg_write(R_TS0 + 5, model[R_TS0 + 5]);
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    start = now_ps();
    fork
      while (now_ps() - start < 6_000_000) begin
        @(negedge clk_fab);
        if (read_port.backlog() < 2)
          send(1'b0, 4'd3, 18'h7, 6'($urandom), 7'(20 + $urandom_range(7)), 1'b1);
      end
      begin
        #(1000.0);
        send(1'b0, 4'd3, 18'h9, 6'd9, 7'd40, 1'b0);
        wait (board.serial > 0 && board.pending[0][40].size() > 0);
        accepted_at = board.pending[0][40][0].accepted_ps;
        board.aged_bank = 3;
        board.aged_after_ps = accepted_at + (4 * 16 + 40) * 1250;
        board.aged_serial = board.pending[0][40][0].serial;
        wait (board.issue_ps[0][40] != 0);
        note($sformatf("aged miss issued %0.3f ns after it was accepted", (board.issue_ps[0][40] - accepted_at) / 1000.0));

        // two aged misses to different rows of one bank, older first
        send(1'b0, 4'd3, 18'hA, 6'd10, 7'd41, 1'b0);
        #(5.0);
        send(1'b0, 4'd3, 18'hB, 6'd11, 7'd42, 1'b0);
        wait (board.issue_ps[0][41] != 0 && board.issue_ps[0][42] != 0);
        expect_order(1'b0, 41, 42, "two aged misses to one bank");
      end
    join
    wait_drained(20000);
    model[R_TS0 + 5] = reset_value(R_TS0 + 5);
    model[R_CTRL] = reset_value(R_CTRL);
    reg_write(R_TS0 + 5, model[R_TS0 + 5]);
    reg_write(R_CTRL, model[R_CTRL]);
    apply();

    // controller reset with refreshes postponed and activation counts near their limits
    model[R_TS0 + 5] = 32'd16;
    model[R_RFM] = {16'd0, 8'd12, 8'd8};
    reg_write(R_TS0 + 5, model[R_TS0 + 5]);
    reg_write(R_RFM, model[R_RFM]);
    apply();
    pattern[0] = PATTERN_HITS;
    pattern[1] = PATTERN_MISSES;
    #(2500.0);
    reset_mc(60.0, 1'b0);
    #(2500.0);
    stop_traffic();
    wait_drained(20000);
    // a miss ages after 384 cycles, longer than a full FIFO of hot requests takes to drain
    model[R_TS0 + 5] = reset_value(R_TS0 + 5);
    model[R_RFM] = reset_value(R_RFM);
    model[R_CTRL][23:16] = 8'd24;
    reg_write(R_TS0 + 5, model[R_TS0 + 5]);
    reg_write(R_RFM, model[R_RFM]);
    reg_write(R_CTRL, model[R_CTRL]);
    apply();
    aged_miss_floor(1'b0, 4'd3);
    aged_miss_floor(1'b1, 4'd10);

    switch_with_single_requests(1'b1);
    switch_with_single_requests(1'b0);

    // a one-cycle tRAS and tRFCpb, so only the idle pick edges hold a bank after its activate or refresh
    model[R_TS0 + 0] = {8'd48, 8'd1, 8'd15, 8'd15};
    model[R_TS0 + 4] = 32'd1;
    model[R_TS0 + 5] = 32'd24;
    for (int w = R_TS0; w < R_TS0 + 6; w++)
      reg_write(w, model[w]);
    apply();
    pattern[0] = PATTERN_MISSES;
    pattern[1] = PATTERN_MISSES;
    #(3000.0);
    stop_traffic();
    wait_drained(20000);
    for (int w = R_TS0; w < R_TS0 + 6; w++) begin
      model[w] = reset_value(w);
      reg_write(w, model[w]);
    end
    model[R_CTRL] = reset_value(R_CTRL);
    reg_write(R_CTRL, model[R_CTRL]);
    apply();

    // aged misses of the direction that is not preferred, against a stream to another row of their bank
    model[R_CTRL] = {8'd0, 8'd2, 8'd16, 8'h03};
    model[R_RFM] = {16'd0, 8'd255, 8'd255};
    reg_write(R_CTRL, model[R_CTRL]);
    reg_write(R_RFM, model[R_RFM]);
    apply();
    for (int bank = 0; bank < 16; bank++) begin
      aged_miss_served(1'b0, 4'(bank));
      aged_miss_served(1'b1, 4'(bank));
    end
    note($sformatf("aged misses to every bank in both directions: longest wait %0.3f ns, at most %0d%% of its bound",
                   aged_longest_ps / 1000.0, aged_used_percent));
    model[R_CTRL] = reset_value(R_CTRL);
    model[R_RFM] = reset_value(R_RFM);
    reg_write(R_CTRL, model[R_CTRL]);
    reg_write(R_RFM, model[R_RFM]);
    apply();
  endtask

  // one activation of a bank for a single read or write, with the idle pick edges after ACT and PRE
  function automatic longint row_cycle_cycles(bit in_mode);
    set_words_t set = timing_set(model, in_mode);
    logic [2:0] mr4 = model[R_MR4][2:0];
    int opened = timing_cycles(set, mr4, in_mode, T_RCD);
    int held = timing_cycles(set, mr4, in_mode, T_RAS);
    int cycle;
    if (opened + timing_cycles(set, mr4, in_mode, T_RTP) > held)
      held = opened + timing_cycles(set, mr4, in_mode, T_RTP);
    if (opened + timing_cycles(set, mr4, in_mode, T_WR_TO_PRE) > held)
      held = opened + timing_cycles(set, mr4, in_mode, T_WR_TO_PRE);
    cycle = held + timing_cycles(set, mr4, in_mode, T_RP);
    if (timing_cycles(set, mr4, in_mode, T_RC) > cycle)
      cycle = timing_cycles(set, mr4, in_mode, T_RC);
    return longint'(cycle + 4);
  endfunction

  // aged misses against a stream to another row of their bank
  localparam int QUEUE_DEPTH = 24;

  longint aged_longest_ps;
  int aged_used_percent;

  // two misses to other rows, the second younger. each may wait for its queue entry, its mark, the close
  // of the row open then, and one row cycle ahead of its own activate for each older miss of its own
  // queue and for each turn of the other queue. an urgent refresh or RFM of the bank can close the
  // miss's own row before its column command and hand the turn to the other queue, so it adds tRFCpb
  // and two row cycles.
  task automatic aged_miss_served(bit stream_write, logic [3:0] bank);
    bit streaming = 1'b1;
    bit miss_write = !stream_write;
    bit in_mode = protocol.mode;
    longint period = mode_period_ps(in_mode);
    set_words_t set = timing_set(model, in_mode);
    logic [2:0] mr4 = model[R_MR4][2:0];
    longint activation = row_cycle_cycles(in_mode);
    longint refresh_cost = (2 * activation + timing_cycles(set, mr4, in_mode, T_RFCPB)) * period;
    longint entry_ps = 2 * 1000 + 8 * period;
    longint mark_limit = longint'(model[R_CTRL][23:16]) * 16 + QUEUE_DEPTH;
    longint accepted_at [2];
    longint bound_ps [2];
    longint managed;
    bit waiting [2];
    int older;
    if (stream_write)
      write_port.gap_percent = 10;
    else
      read_port.gap_percent = 10;
    fork
      while (streaming) begin
        @(negedge clk_fab);
        if ((stream_write ? write_port.backlog() : read_port.backlog()) < 2 && board.channel_count[stream_write] < 16)
          send(stream_write, bank, 18'h7 + 18'(stream_write ? $urandom_range(1) : 0), 6'($urandom), 7'($urandom_range(7)), 1'b0);
      end
      begin
        while (board.channel_count[stream_write] < 10)
          @(posedge clk_fab);
        managed = protocol.managements[bank];
        for (int n = 0; n < 2; n++)
          send(miss_write, bank, 18'h9 + 18'(n), 6'(9 + n), 7'(100 + n), 1'b0);
        for (int n = 0; n < 2; n++) begin
          while (board.pending[miss_write][100 + n].size() == 0)
            @(posedge clk_fab);
          accepted_at[n] = board.pending[miss_write][100 + n][0].accepted_ps;
          bound_ps[n] = entry_ps + (mark_limit + (2 * n + 2) * activation + timing_cycles(set, mr4, in_mode, T_RCD) + 4) * period;
          waiting[n] = 1'b1;
          if (n == 0)
            older = board.channel_count[stream_write];
        end
        if (older < 8)
          fail("directed", $sformatf("only %0d %s queued ahead of the %s misses, so bank %0d was not contended", older,
                                     pick(stream_write, "writes", "reads"), pick(miss_write, "write", "read"), bank));
        while (waiting[0] || waiting[1]) begin
          @(posedge clk_fab);
          for (int n = 0; n < 2; n++) begin
            longint allowed;
            longint waited;
            if (!waiting[n])
              continue;
            allowed = bound_ps[n] + (protocol.managements[bank] - managed) * refresh_cost;
            waited = board.issue_ps[miss_write][100 + n] - accepted_at[n];
            waiting[n] = 1'b0;
            if (waited > 0) begin
              if (waited > aged_longest_ps)
                aged_longest_ps = waited;
              if (waited * 100 / allowed > aged_used_percent)
                aged_used_percent = int'(waited * 100 / allowed);
            end else if (now_ps() > accepted_at[n] + allowed) begin
              fail("directed", $sformatf("%s miss to bank %0d, the %s of two, not issued %0.3f ns after it was accepted, behind %0d %s to another row",
                                         pick(miss_write, "write", "read"), bank, pick(1'(n), "younger", "older"), allowed / 1000.0,
                                         older, pick(stream_write, "writes", "reads")));
            end else begin
              waiting[n] = 1'b1;
            end
          end
        end
        streaming = 1'b0;
      end
    join
    read_port.gap_percent = 0;
    write_port.gap_percent = 0;
    wait_drained(20000);
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    // the refresh run carries the refresh management pressure phases after its own checks
    watchdog_ns = test_name == "refresh" ? 400_000 : 200_000;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail("watchdog", $sformatf("run %s still going after %0d ns", test_name, watchdog_ns));
      end
    join_none
    note($sformatf("run %s", test_name));
    power_on();
    egress_bound_on = 1'b1;
    restart_egress_count();
    case (test_name)
      "workload": run_workload();
      "burst": run_burst();
      "latency": run_latency();
      "rate_switch": run_rate_switch();
      "reset_fab": run_reset_fab();
      "reset_mc": run_reset_mc();
      "reset_cfg": run_reset_cfg();
      "random": run_random();
      "refresh": begin
        run_refresh();
        run_rfm_pressure();
      end
      "registers": run_registers();
      "directed": run_directed();
      "test_mode": run_test_mode();
      default: fail("bench", $sformatf("unknown run %s", test_name));
    endcase
    stop_traffic();
    wait_drained(20000);
    board.final_check();
    protocol.summary();
    board.summary();
    note($sformatf("register accesses %0d, pass-through beats %0d, shortest clk_mc_out pulses %0d ps high and %0d ps low",
                   registers.accesses, pass_through.beats, mc_clock.shortest_high, mc_clock.shortest_low));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // waits and queue limits
  always begin
    #(1000.0);
    board.check_waits(now_ps());
  end

endmodule
