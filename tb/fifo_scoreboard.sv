module fifo_scoreboard #(
  parameter bit SHOW_AHEAD = 1'b0,
  parameter bit WRITE_STAGE = 1'b0,
  parameter string NAME = "fifo"
) (
  input logic        wr_clk,
  input logic        wr_rst,
  input logic        wr_valid,
  input logic [45:0] wr_data,
  input logic        wr_ready,
  input logic [5:0]  wr_free,
  input logic        rd_clk,
  input logic        rd_rst,
  input logic        rd_pop,
  input logic        rd_empty,
  input logic        rd_ready,
  input logic        rd_valid,
  input logic [45:0] rd_data,
  input logic        sram_write,
  input logic [4:0]  sram_write_address,
  input logic [45:0] sram_write_data,
  input logic        sram_read,
  input logic [4:0]  sram_read_address,
  input int          wr_period_ps,
  input int          rd_period_ps,
  input logic        finish
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_log::*;

  // words since the last flush, by index
  logic [45:0] sent [$];
  longint      written_ps [$];
  int transfers;
  int written;
  int read_next;
  int taken;
  int delivered;
  bit pending [32];
  int slot_word [32];

  // reset episode: the window runs from the first side's reset to the flush, which comes when
  // both sides are in reset
  bit wr_in_reset = 1'b1;
  bit rd_in_reset = 1'b1;
  bit wr_rst_last;
  bit wr_started;
  bit rd_started;
  bit window;
  int wr_quiet;
  int rd_quiet;
  longint last_take_ps;

  // read side as the specification describes it
  bit push_last;
  bit staged;
  int staged_index;
  bit out_full;
  bit skid_full;
  bit expect_valid;
  bit held;
  logic [45:0] held_data;
  bit pop_last;

  // totals over the run
  longint total_transfers;
  longint total_delivered;
  longint drops;
  longint full_drops;
  longint full_writes;
  longint flushes;

  function automatic void flush(longint now);
    sent.delete();
    written_ps.delete();
    transfers = 0;
    written = 0;
    read_next = 0;
    taken = 0;
    delivered = 0;
    for (int slot = 0; slot < 32; slot++)
      pending[slot] = 1'b0;
    staged = 1'b0;
    out_full = 1'b0;
    skid_full = 1'b0;
    expect_valid = 1'b0;
    held = 1'b0;
    pop_last = 1'b0;
    window = 1'b0;
    last_take_ps = now;
    flushes++;
  endfunction

  // write side
  always @(posedge wr_clk) begin
    automatic longint now = now_ps();
    automatic bit push = wr_valid && wr_ready;
    automatic bit write_due = WRITE_STAGE ? push_last : push;
    automatic int outstanding = transfers - taken;

    // flop state before the first reset edge is random
    if (!wr_started) begin
      wr_started = wr_rst;
    end else begin
      if (wr_rst_last && wr_ready)
        fail(NAME, "wr_ready high in the cycle after a reset edge");
      if (!wr_rst && !window) begin
        if (wr_ready != (wr_free != 0))
          fail(NAME, $sformatf("wr_ready %0b with a free count of %0d", wr_ready, wr_free));
        if (int'(wr_free) > 32 - outstanding)
          fail(NAME, $sformatf("free count %0d while %0d words are not yet taken from the SRAM", wr_free, outstanding));
        if (wr_quiet >= 4 && !wr_ready && outstanding < 32 && last_take_ps + 4 * wr_period_ps <= now)
          fail(NAME, $sformatf("wr_ready low with %0d words outstanding, the last taken at %0.3f ns",
                               outstanding, last_take_ps / 1000.0));
      end

      if (push) begin
        sent.push_back(wr_data);
        transfers++;
        total_transfers++;
      end

      // the SRAM write, directly at the transfer or from the port register one edge later
      if (sram_write != write_due)
        fail(NAME, $sformatf("SRAM write %0s, expected %0s at this edge", pick(sram_write, "made", "missing"),
                             pick(write_due, "one", "none")));
      if (sram_write) begin
        if (written >= transfers) begin
          fail(NAME, $sformatf("SRAM write to slot %0d without a word transferred", sram_write_address));
        end else begin
          if (sram_write_address != 5'(written))
            fail(NAME, $sformatf("word %0d written to slot %0d", written, sram_write_address));
          if (sram_write_data != sent[written])
            fail(NAME, $sformatf("word %0d written as 0x%012h, transferred as 0x%012h", written, sram_write_data, sent[written]));
          if (!window && pending[sram_write_address])
            fail(NAME, $sformatf("write of word %0d overwrites slot %0d, whose word %0d is not yet taken into a register",
                                 written, sram_write_address, slot_word[sram_write_address]));
          if (!window && written - taken == 31)
            full_writes++;
          pending[sram_write_address] = 1'b1;
          slot_word[sram_write_address] = written;
          written_ps.push_back(now);
          written++;
        end
      end
      push_last = push && !wr_rst;

      if (wr_rst) begin
        wr_quiet = 0;
        if (!wr_in_reset) begin
          wr_in_reset = 1'b1;
          if (rd_in_reset)
            flush(now);
          else
            window = 1'b1;
        end
      end else begin
        if (wr_in_reset && window)
          fail(NAME, "bench: write side released before the read side entered reset");
        wr_in_reset = 1'b0;
        wr_quiet++;
      end
    end
    wr_rst_last = wr_rst;
  end

  // read side
  function automatic void check_read();
    int slot = read_next % 32;
    if (int'(sram_read_address) != slot)
      fail(NAME, $sformatf("SRAM read of slot %0d, expected slot %0d for word %0d", sram_read_address, slot, read_next));
    else if (read_next >= written)
      fail(NAME, $sformatf("SRAM read of slot %0d before word %0d was written", slot, read_next));
    else if (!pending[slot] || slot_word[slot] != read_next)
      fail(NAME, $sformatf("SRAM read of slot %0d, which no longer holds word %0d", slot, read_next));
  endfunction

  function automatic void release_word(int index, longint now);
    if (index != taken)
      fail(NAME, $sformatf("word %0d taken from the SRAM, expected word %0d", index, taken));
    if (slot_word[index % 32] == index)
      pending[index % 32] = 1'b0;
    taken++;
    last_take_ps = now;
  endfunction

  function automatic void egress_edge(longint now);
    bit take = rd_valid && rd_ready;
    bit checks = !window && rd_quiet >= 4;
    int count;

    if (rd_valid != out_full)
      fail(NAME, $sformatf("rd_valid %0b, expected %0b from the reads and transfers so far", rd_valid, out_full));
    if (held && rd_data != held_data)
      fail(NAME, $sformatf("record changed from 0x%012h to 0x%012h while rd_ready was low", held_data, rd_data));
    if (expect_valid && !rd_valid)
      fail(NAME, $sformatf("no record in the cycle after a transfer, while word %0d has waited since %0.3f ns",
                           delivered, written_ps[delivered] / 1000.0));
    if (checks && !rd_valid && delivered < written && written_ps[delivered] + 5 * rd_period_ps <= now)
      fail(NAME, $sformatf("rd_valid low while word %0d has waited since %0.3f ns", delivered, written_ps[delivered] / 1000.0));

    if (take) begin
      if (delivered >= transfers)
        fail(NAME, $sformatf("record 0x%012h delivered, none was sent", rd_data));
      else if (rd_data != sent[delivered])
        fail(NAME, $sformatf("word %0d delivered as 0x%012h, sent as 0x%012h", delivered, rd_data, sent[delivered]));
      delivered++;
      total_delivered++;
    end
    held = rd_valid && !rd_ready;
    held_data = rd_data;

    // a word written strictly before the read clock edge three cycles back has crossed in time to
    // be read at the last edge and loaded at this one. At a coincident edge the synchronizer still
    // takes the old pointer, so that edge does not count.
    expect_valid = take && checks && delivered < written && written_ps[delivered] + 3 * rd_period_ps < now;

    if (rd_rst)
      return;

    // the word on the macro output goes to the output or skid register, or is dropped
    if (sram_read && skid_full && staged)
      fail(NAME, "SRAM read while the skid register is full and a word is on the macro output");
    count = int'(out_full) + int'(skid_full) - int'(take) + int'(staged);
    if (count > 2) begin
      drops++;
      if (written - taken == 32)
        full_drops++;
      read_next = staged_index;
      count = 2;
    end else if (staged) begin
      release_word(staged_index, now);
    end
    out_full = count >= 1;
    skid_full = count == 2;

    staged = 1'b0;
    if (sram_read) begin
      check_read();
      staged = 1'b1;
      staged_index = read_next;
      read_next++;
    end
  endfunction

  function automatic void pop_edge(longint now);
    bit take = rd_pop && !rd_empty;
    bit checks = !window && rd_quiet >= 4;

    // the word read at the last edge is on the macro output until this one
    if (pop_last && !rd_rst) begin
      if (delivered >= transfers)
        fail(NAME, $sformatf("word 0x%012h read, none was sent", rd_data));
      else if (rd_data != sent[delivered])
        fail(NAME, $sformatf("word %0d read as 0x%012h, sent as 0x%012h", delivered, rd_data, sent[delivered]));
      delivered++;
      total_delivered++;
    end
    pop_last = 1'b0;

    if (rd_rst)
      return;

    if (take != sram_read)
      fail(NAME, pick(take, "pop of a non-empty FIFO without an SRAM read, so the word is unknown",
                      "SRAM read without a pop"));
    if (checks && rd_empty && read_next < written && written_ps[read_next] + 3 * rd_period_ps <= now)
      fail(NAME, $sformatf("rd_empty high while word %0d has been in the SRAM since %0.3f ns", read_next, written_ps[read_next] / 1000.0));
    if (sram_read) begin
      check_read();
      release_word(read_next, now);
      read_next++;
      pop_last = 1'b1;
    end
  endfunction

  always @(posedge rd_clk) begin
    automatic longint now = now_ps();

    if (!rd_started) begin
      rd_started = rd_rst;
    end else begin
      read_edge(now);
    end
  end

  function automatic void read_edge(longint now);
    if (rd_rst && sram_read)
      fail(NAME, "SRAM read in reset");
    if (SHOW_AHEAD)
      egress_edge(now);
    else
      pop_edge(now);

    if (rd_rst) begin
      staged = 1'b0;
      out_full = 1'b0;
      skid_full = 1'b0;
      expect_valid = 1'b0;
      held = 1'b0;
      rd_quiet = 0;
      if (!rd_in_reset) begin
        rd_in_reset = 1'b1;
        if (wr_in_reset)
          flush(now);
        else
          window = 1'b1;
      end
    end else begin
      if (rd_in_reset && window)
        fail(NAME, "bench: read side released before the write side entered reset");
      rd_in_reset = 1'b0;
      rd_quiet++;
    end
  endfunction

  // every word sent since the last flush must have arrived, and the run must have reached the
  // states that the checks aim at
  always @(posedge finish) begin
    $display("%s: %0d words sent, %0d delivered, %0d flushes, %0d writes into the last free slot, %0d drops, %0d with the SRAM full",
             NAME, total_transfers, total_delivered, flushes, full_writes, drops, full_drops);
    if (delivered != transfers)
      fail(NAME, $sformatf("%0d words sent since the last reset, %0d delivered", transfers, delivered));
    if (total_delivered < 1000)
      fail(NAME, $sformatf("only %0d words delivered", total_delivered));
    if (full_writes == 0)
      fail(NAME, "the SRAM was never filled");
    if (SHOW_AHEAD && full_drops == 0)
      fail(NAME, "no word was dropped with the SRAM full");
  end

endmodule
