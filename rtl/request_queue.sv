module request_queue
  import yerres_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32,
  parameter int INDEX_W = 6
) (
  input  logic clk,
  input  logic rst,

  input  logic fifo_empty,
  input  logic pop_enable,
  output logic fifo_pop,
  output logic [INDEX_W:0] occupancy,

  input  logic [BANK_W-1:0] insert_bank,
  input  logic [ROW_W-1:0] insert_row,
  input  logic [ID_W-1:0] insert_id,
  input  logic insert_qos,
  input  logic insert_link_valid,
  input  logic [INDEX_W-1:0] insert_link_index,
  output logic [QUEUE_DEPTH-1:0] id_tail,
  output logic [QUEUE_DEPTH-1:0][ID_W-1:0] id_value,

  input  logic [NUM_BANKS-1:0] open_valid,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0] open_row,
  input  logic [NUM_BANKS-1:0] column_ready,
  input  logic [NUM_BANKS-1:0] activate_ready,

  input  logic issued_valid,
  input  logic [3:0] issued_op,
  input  logic [BANK_W-1:0] issued_bank,
  input  logic [ROW_W-1:0] issued_row,
  input  logic clear_hits,

  input  logic age_tick,
  input  logic [7:0] qos_age,
  input  logic [7:0] miss_age,

  output logic column_high,
  output logic column_valid,
  output logic [BANK_W-1:0] column_bank,
  output logic [BANK_W-1:0] column_high_bank,
  output logic [BANK_W-1:0] column_low_bank,
  output logic activate_valid,
  output logic [BANK_W-1:0] activate_bank,
  output logic [ROW_W-1:0] activate_row,
  input  logic column_issue,
  input  logic activate_issue,

  output logic [NUM_BANKS-1:0] bank_keep,
  output logic [NUM_BANKS-1:0] bank_miss,
  output logic [NUM_BANKS-1:0] bank_aged_miss,
  output logic [NUM_BANKS-1:0] bank_opener_waiting,

  input  logic rekey_read,
  input  logic [INDEX_W-1:0] rekey_read_index,
  input  logic [BANK_W-1:0] rekey_bank,
  input  logic [ROW_W-1:0] rekey_row,

  output logic payload_write,
  output logic [INDEX_W-1:0] payload_write_index,
  output logic payload_read,
  output logic [INDEX_W-1:0] payload_read_index
);

  localparam int DEPTH = QUEUE_DEPTH;

  // entry state
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] linked;
  logic [DEPTH-1:0][INDEX_W-1:0] link_index;
  logic [DEPTH-1:0][NUM_BANKS-1:0] bank_select;
  logic [DEPTH-1:0][BANK_W-1:0] bank;
  logic [DEPTH-1:0][ROW_W-1:0] row;
  logic [DEPTH-1:0] high;
  logic [DEPTH-1:0][8:0] stamp;
  logic [DEPTH-1:0] aged;
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0][ID_W-1:0] id;
  logic [DEPTH-1:0] opener;

  // older_than[i][j]: entry j arrived before entry i
  logic [DEPTH-1:0][DEPTH-1:0] older_than;

  // ingress and occupancy
  logic insert_pending;
  logic room;

  assign room = occupancy < (INDEX_W + 1)'(DEPTH);
  assign fifo_pop = pop_enable && !fifo_empty && room;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_pending <= 1'b0;
      occupancy <= '0;
    end else begin
      insert_pending <= fifo_pop;
      occupancy <= occupancy + (INDEX_W + 1)'(fifo_pop) - (INDEX_W + 1)'(column_issue);
    end
  end

  // insert slot
  logic [DEPTH-1:0] insert_slot;
  logic [INDEX_W-1:0] insert_index;
  logic [NUM_BANKS-1:0] insert_bank_select;
  logic [ROW_W-1:0] insert_open_row;
  logic insert_open;
  logic insert_hit;

  always_comb begin
    insert_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i])
        insert_slot = DEPTH'(1) << i;
    end
  end

  always_comb begin
    insert_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_slot[i])
        insert_index = insert_index | INDEX_W'(i);
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      insert_bank_select[b] = insert_bank == BANK_W'(b);
  end

  assign insert_open_row = open_row[insert_bank];
  assign insert_open = open_valid[insert_bank];

  // the bank table already holds every command whose broadcast is still in flight
  assign insert_hit = insert_open && insert_open_row == insert_row;

  logic [DEPTH-1:0] insert_here;

  assign insert_here = insert_slot & {DEPTH{insert_pending}};

  // re-key follows its payload read by one cycle
  logic rekey_pending;
  logic [INDEX_W-1:0] rekey_index;
  logic [DEPTH-1:0] rekey_slot;
  logic [NUM_BANKS-1:0] rekey_bank_select;

  always_ff @(posedge clk) begin
    if (rst)
      rekey_pending <= 1'b0;
    else
      rekey_pending <= rekey_read;
  end

  always_ff @(posedge clk) begin
    rekey_index <= rekey_read_index;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      rekey_slot[i] = rekey_pending && rekey_index == INDEX_W'(i);
    for (int b = 0; b < NUM_BANKS; b++)
      rekey_bank_select[b] = rekey_bank == BANK_W'(b);
  end

  // age matrix, one flop per pair
  for (genvar i = 0; i < DEPTH; i++) begin : g_pair_row
    assign older_than[i][i] = 1'b0;
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      logic ahead;

      always_ff @(posedge clk) begin
        ahead <= insert_here[j] || (ahead && !insert_here[i]);
      end

      assign older_than[j][i] = ahead;
      assign older_than[i][j] = !ahead;
    end
  end

  // candidates from the registered class vectors and the per-bank ready bits
  logic [DEPTH-1:0] high_ready;
  logic [DEPTH-1:0] low_ready;
  logic [DEPTH-1:0] activate_waiting;
  logic [DEPTH-1:0] column_bank_ready;
  logic [DEPTH-1:0] activate_bank_ready;
  logic [DEPTH-1:0] high_candidate;
  logic [DEPTH-1:0] low_candidate;
  logic [DEPTH-1:0] activate_candidate;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      column_bank_ready[i] = |(bank_select[i] & column_ready);
      activate_bank_ready[i] = |(bank_select[i] & activate_ready);
    end
  end

  assign high_candidate = high_ready & column_bank_ready;
  assign low_candidate = low_ready & column_bank_ready;
  assign activate_candidate = activate_waiting & activate_bank_ready;

  // oldest per class, both column classes in parallel so that no select precedes the age matrix
  logic [DEPTH-1:0] high_winner;
  logic [DEPTH-1:0] low_winner;
  logic [DEPTH-1:0] column_winner;
  logic [DEPTH-1:0] activate_winner;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      high_winner[i] = high_candidate[i] && !(|(high_candidate & older_than[i]));
      low_winner[i] = low_candidate[i] && !(|(low_candidate & older_than[i]));
      activate_winner[i] = activate_candidate[i] && !(|(activate_candidate & older_than[i]));
    end
  end

  assign column_high = |high_candidate;
  assign column_valid = column_high || (|low_candidate);
  assign activate_valid = |activate_candidate;
  assign column_winner = column_high ? high_winner : low_winner;

  // winner fields by AND-OR, the column index encoded here beside the final arbitration
  logic [INDEX_W-1:0] high_index;
  logic [INDEX_W-1:0] low_index;
  logic [INDEX_W-1:0] column_index;
  logic [BANK_W-1:0] high_bank;
  logic [BANK_W-1:0] low_bank;

  always_comb begin
    high_index = '0;
    low_index = '0;
    high_bank = '0;
    low_bank = '0;
    activate_bank = '0;
    activate_row = '0;
    for (int i = 0; i < DEPTH; i++) begin
      high_index = high_index | (INDEX_W'(i) & {INDEX_W{high_winner[i]}});
      low_index = low_index | (INDEX_W'(i) & {INDEX_W{low_winner[i]}});
      high_bank = high_bank | (bank[i] & {BANK_W{high_winner[i]}});
      low_bank = low_bank | (bank[i] & {BANK_W{low_winner[i]}});
      activate_bank = activate_bank | (bank[i] & {BANK_W{activate_winner[i]}});
      activate_row = activate_row | (row[i] & {ROW_W{activate_winner[i]}});
    end
  end

  assign column_index = column_high ? high_index : low_index;
  assign column_bank = column_high ? high_bank : low_bank;
  assign column_high_bank = high_bank;
  assign column_low_bank = low_bank;

  // issue
  logic [DEPTH-1:0] issuing;
  logic [DEPTH-1:0] opening;
  logic held_valid;
  logic [INDEX_W-1:0] held_index;
  logic [DEPTH-1:0] link_release;

  assign issuing = column_winner & {DEPTH{column_issue}};
  assign opening = activate_winner & {DEPTH{activate_issue}};

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else
      held_valid <= column_issue;
  end

  always_ff @(posedge clk) begin
    held_index <= column_index;
  end

  // the held index clears the link of the entry written at the issuing edge
  logic fresh_valid;
  logic [INDEX_W-1:0] fresh_index;
  logic [INDEX_W-1:0] fresh_link_index;
  logic held_release;

  always_ff @(posedge clk) begin
    if (rst)
      fresh_valid <= 1'b0;
    else
      fresh_valid <= insert_pending && insert_link_valid;
  end

  always_ff @(posedge clk) begin
    fresh_index <= insert_index;
    fresh_link_index <= insert_link_index;
  end

  assign held_release = held_valid && fresh_valid && fresh_link_index == held_index;

  // each link is compared with both class winners, and the class picks a result afterwards
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      link_release[i] = (column_issue && (column_high ? link_index[i] == high_index : link_index[i] == low_index))
                     || (held_release && fresh_index == INDEX_W'(i));
  end

  // broadcast stage 2
  logic broadcast_valid;
  logic broadcast_activate;
  logic broadcast_all;
  logic [BANK_W-1:0] broadcast_bank;
  logic [ROW_W-1:0] broadcast_row;
  logic [DEPTH-1:0] broadcast_match;
  logic [DEPTH-1:0] broadcast_hit;

  always_ff @(posedge clk) begin
    if (rst)
      broadcast_valid <= 1'b0;
    else
      broadcast_valid <= issued_valid && (issued_op == OP_ACT || issued_op == OP_PRE || issued_op == OP_PREA);
  end

  always_ff @(posedge clk) begin
    broadcast_activate <= issued_op == OP_ACT;
    broadcast_all <= issued_op == OP_PREA;
    broadcast_bank <= issued_bank;
    broadcast_row <= issued_row;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      broadcast_match[i] = broadcast_valid && (broadcast_all || bank[i] == broadcast_bank);
      broadcast_hit[i] = broadcast_activate && row[i] == broadcast_row;
    end
  end

  // ageing stamps each entry with the tick count at arrival. the QoS class is promoted by a visit
  // of one slot per cycle, and the age flag goes to the oldest entry without it, so that age
  // flags are always set in age order.
  logic [8:0] epoch;
  logic [INDEX_W-1:0] visit;
  logic [8:0] visit_stamp;
  logic [8:0] visit_age;
  logic visit_high;
  logic [DEPTH-1:0] ageing;
  logic [DEPTH-1:0] ageing_oldest;
  logic [8:0] ageing_stamp;
  logic [8:0] ageing_age;
  logic ageing_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
      visit <= '0;
    end else begin
      epoch <= epoch + 9'(age_tick);
      visit <= (visit == INDEX_W'(DEPTH - 1)) ? '0 : visit + 1'b1;
    end
  end

  always_comb begin
    visit_stamp = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (visit == INDEX_W'(i))
        visit_stamp = stamp[i];
    end
  end

  assign visit_age = epoch - visit_stamp;
  assign visit_high = visit_age >= 9'(qos_age);

  assign ageing = valid & ~aged;

  always_comb begin
    ageing_stamp = '0;
    for (int i = 0; i < DEPTH; i++) begin
      ageing_oldest[i] = ageing[i] && !(|(ageing & older_than[i]));
      ageing_stamp = ageing_stamp | (stamp[i] & {9{ageing_oldest[i]}});
    end
  end

  assign ageing_age = epoch - ageing_stamp;
  assign ageing_due = ageing_age >= 9'(miss_age);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_here[i]) begin
        stamp[i] <= epoch;
        aged[i] <= 1'b0;
      end else if (ageing_oldest[i] && ageing_due) begin
        aged[i] <= 1'b1;
      end
    end
  end

  logic [DEPTH-1:0] aged_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      aged_next[i] = !insert_here[i] && (aged[i] || (ageing_oldest[i] && ageing_due));
  end

  // entry updates
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] hit_next;
  logic [DEPTH-1:0] linked_next;
  logic [DEPTH-1:0] high_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_next[i] = insert_here[i] || (valid[i] && !issuing[i]);
      if (insert_here[i])
        hit_next[i] = insert_hit;
      else if (rekey_slot[i] || clear_hits)
        hit_next[i] = 1'b0;
      else if (broadcast_match[i])
        hit_next[i] = broadcast_hit[i];
      else
        hit_next[i] = hit[i];
      linked_next[i] = insert_here[i] ? insert_link_valid : linked[i] && !link_release[i];
      if (insert_here[i])
        high_next[i] = insert_qos || qos_age == '0;
      else
        high_next[i] = high[i] || (visit == INDEX_W'(i) && visit_high);
    end
  end

  // an aged entry that waits on a link is not activated. The aged misses of its bank would close
  // the row again before its column command, and older linked entries would take the activates
  // that a held bank keeps for its aged misses.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      high_ready <= '0;
      low_ready <= '0;
      activate_waiting <= '0;
    end else begin
      valid <= valid_next;
      high_ready <= valid_next & hit_next & ~linked_next & high_next;
      low_ready <= valid_next & hit_next & ~linked_next & ~high_next;
      activate_waiting <= valid_next & ~hit_next & ~(linked_next & aged_next);
    end
  end

  always_ff @(posedge clk) begin
    hit <= hit_next;
    linked <= linked_next;
    high <= high_next;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_here[i]) begin
        bank[i] <= insert_bank;
        bank_select[i] <= insert_bank_select;
        row[i] <= insert_row;
        link_index[i] <= insert_link_index;
      end else if (rekey_slot[i]) begin
        bank[i] <= rekey_bank;
        bank_select[i] <= rekey_bank_select;
        row[i] <= rekey_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_here[i]) begin
        id[i] <= insert_id;
        tail[i] <= 1'b1;
      end else if (insert_pending && insert_link_valid && insert_link_index == INDEX_W'(i)) begin
        tail[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_here[i] || rekey_slot[i])
        opener[i] <= 1'b0;
      else if (opening[i])
        opener[i] <= 1'b1;
      else if (broadcast_match[i] && !broadcast_activate)
        opener[i] <= 1'b0;
    end
  end

  // per-bank summaries for marks and the idle precharge
  logic [DEPTH-1:0] miss;
  logic [DEPTH-1:0] free_hit;
  logic [DEPTH-1:0] live_opener;
  logic [NUM_BANKS-1:0] free_hit_next;
  logic [NUM_BANKS-1:0] miss_next;
  logic [NUM_BANKS-1:0] aged_miss_next;
  logic [NUM_BANKS-1:0] opener_next;

  assign miss = valid & ~hit;
  assign free_hit = valid & hit & ~linked;
  assign live_opener = valid & opener & ~linked;

  // aged misses that wait on a link neither mark nor hold their bank, and activate_waiting is
  // clear for exactly those
  logic [DEPTH-1:0] aged_waiting;

  assign aged_waiting = activate_waiting & aged;

  always_comb begin
    free_hit_next = '0;
    miss_next = '0;
    aged_miss_next = '0;
    opener_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      free_hit_next = free_hit_next | (bank_select[i] & {NUM_BANKS{free_hit[i]}});
      miss_next = miss_next | (bank_select[i] & {NUM_BANKS{miss[i]}});
      aged_miss_next = aged_miss_next | (bank_select[i] & {NUM_BANKS{aged_waiting[i]}});
      opener_next = opener_next | (bank_select[i] & {NUM_BANKS{live_opener[i]}});
    end
  end

  // a hit waiting on a link keeps its row when it is older than every miss to the bank. one bank
  // is surveyed per cycle instead of keeping a same-bank pair matrix, so the bit is up to 16 cycles old.
  logic [BANK_W-1:0] survey_bank;
  logic [DEPTH-1:0] survey_candidate;
  logic [DEPTH-1:0] survey_oldest;
  logic [NUM_BANKS-1:0] linked_keep;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      survey_candidate[i] = valid[i] && (!hit[i] || linked[i]) && bank[i] == survey_bank;
      survey_oldest[i] = survey_candidate[i] && !(|(survey_candidate & older_than[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      survey_bank <= '0;
      linked_keep <= '0;
    end else begin
      survey_bank <= survey_bank + 1'b1;
      linked_keep[survey_bank] <= |(survey_oldest & hit);
    end
  end

  logic [NUM_BANKS-1:0] free_hit_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_hit_bank <= '0;
      bank_miss <= '0;
      bank_aged_miss <= '0;
      bank_opener_waiting <= '0;
    end else begin
      free_hit_bank <= free_hit_next;
      bank_miss <= miss_next;
      bank_aged_miss <= aged_miss_next;
      bank_opener_waiting <= opener_next;
    end
  end

  assign bank_keep = free_hit_bank | linked_keep;

  // same-ID search inputs
  assign id_tail = valid & tail;
  assign id_value = id;

  // payload SRAM
  assign payload_write = insert_pending;
  assign payload_write_index = insert_index;
  assign payload_read = rekey_read || column_valid;
  assign payload_read_index = rekey_read ? rekey_read_index : column_index;

endmodule
