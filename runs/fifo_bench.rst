FIFO bench: the egress FIFOs' pointer faults
============================================

The block bench sees each FIFO only as the pick and the fabric use it. The pick issues a column
command only while both egress FIFOs show more than two free words. The ``directed`` run stalls
each egress port from an empty FIFO under row hits: at the reset timing, one column command every
two cycles, the FIFO ends the stall with 33 records, and only with tCCD_L and tCCD_S at 1 cycle,
one column command every cycle, does it fill, with 34 (its 32 words and both registers; run record
Bench faults). Before
that stall was added, a copy of the FIFO whose Gray read pointer counts a word as soon as it is
read passed all twelve block bench runs (run record Port stage, Bench additions); the faulty
copies have not been run against the block bench since. The FIFO bench drives ``cdc_fifo`` alone,
so its write side fills the FIFO whenever ``wr_ready`` is high.

Bench
-----

``tb/cdc_fifo_tb.sv`` runs the two configurations of the block side by side, with the block's
clocks on each side:

.. list-table::
   :header-rows: 1

   * - instance
     - parameters
     - write side
     - read side
   * - ``u_request``
     - ``SHOW_AHEAD`` 0, ``WRITE_STAGE`` 1
     - ``clk_fab``, valid and ready, SRAM written from the port register
     - ``clk_mc``, pop, data in the cycle after the pop
   * - ``u_record``
     - ``SHOW_AHEAD`` 1, ``WRITE_STAGE`` 0
     - ``clk_mc``, valid and ready
     - ``clk_fab``, valid and ready from the output and skid registers

Each SRAM is ``rtl/sram_32x46.sv`` around the project's model of ``fakeregfile_32x46``, which
leaves the read data unknown after an edge without a read. Verilator simulates two states, so the
bench is built with ``--x-assign unique`` and ``--x-initial unique``. An unknown output and an
unwritten slot then read as random words, drawn once per run from its seed, which match no word
sent. Each word carries a 16-bit count and 30 random bits.

.. list-table::
   :header-rows: 1

   * - clock set
     - ``clk_fab`` (ns)
     - ``clk_mc`` (ns)
   * - ``func_hi``
     - 1.0
     - 1.25
   * - ``func_lo``
     - 1.0
     - 2.5
   * - ``same``
     - 1.0
     - 1.0
   * - ``fast_mc``
     - 1.0
     - 0.62

Each clock starts at a random phase taken from the seed (``tb/clock_source.sv``). Traffic runs in
phases of 0.2 to 1 us, chosen for each FIFO on its own: both sides at full rate, random rates, a
stall of 0.3 to 1.5 us with the writer always valid and the reader off, a reader at 1% to 20%, a
writer at 5% to 40%, and a reader at 40% to 70%. The writer holds valid and its word until the
transfer.

A run makes 8 resets (12 in the sweep below) from the ``clk_fab`` side, the ``clk_mc`` side or
both, each held for 5 to 45 cycles of the slower clock. The sides follow the order of the
specification's Resets section: each side takes the other side's reset through a two-flop
synchronizer, and the ``clk_fab`` sides stay in reset until the ``clk_mc`` side's release has come
back. The request FIFO's writer is not closed before a ``clk_mc`` reset as the block closes it, so
it keeps sending into a FIFO whose read side is already in reset, and those words are discarded.

Checks
------

The scoreboard (``tb/fifo_scoreboard.sv``) numbers the words sent since the last flush and follows
them through the SRAM ports. A word is taken when the request FIFO reads it, or when the record
FIFO loads it into the output or skid register at the edge after its read.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - SRAM write
     - word k goes to slot k mod 32 with the data sent, at the transfer edge (record FIFO) or the next ``wr_clk`` edge (request FIFO)
   * - overwrite
     - no SRAM write reaches a slot whose word has not been taken
   * - free count
     - ``wr_ready`` is high exactly when ``wr_free`` is not zero, and ``wr_free`` never exceeds 32 less the words sent and not yet taken
   * - write side open
     - ``wr_ready`` is low in the cycle after a reset edge, and high when the FIFO has room and the last take is four ``wr_clk`` cycles old
   * - SRAM read
     - each read addresses the next word not yet taken or on the macro output (a dropped word again), and its slot still holds that word
   * - output and skid registers
     - ``rd_valid`` follows the specification's account of the two registers, no read is made while the skid register is full and a word is on the macro output, and the record holds while ``ready`` is low
   * - rate, record FIFO
     - a record follows in the cycle after a transfer when the next word was written before the read clock edge three cycles back, and ``rd_valid`` is never low while the oldest word has waited five ``clk_fab`` cycles
   * - rate, request FIFO
     - a pop of a non-empty FIFO reads the SRAM at that edge, and ``rd_empty`` is low once the oldest word has waited three ``clk_mc`` cycles
   * - delivery
     - each word delivered is the next word sent, so no word is lost, repeated, reordered or unknown
   * - end of run
     - after a drain of at least 2 us every word sent since the last reset has arrived, at least 1,000 words were delivered, the SRAM was filled, and the record FIFO dropped a word with its SRAM full

A reset discards the words in the FIFO. The scoreboard flushes them at the edge where the second
side enters reset. From the first side's reset to the flush, the free count, overwrite and rate
checks are held off, because the side still running may see the other side's pointer at zero.

Results
-------

``make fifo-bench`` (seeds 1 to 8 at the four clock sets, 100 us each) passes 32 of 32 runs in
16.5 s with the build (``build/fifo_logs/fifo_bench.log``). The sweep over seeds 1 to 100 at the
four clock sets, 300 us and 12 resets each, passes 400 of 400 in 4 min 13 s on one thread
(``build/fifo_logs/sweep_rtl.log``, runs in ``build/fifo_sweep``):

.. list-table::
   :header-rows: 1

   * - FIFO
     - words sent
     - delivered
     - flushes
     - writes into the last free slot
     - drops
     - drops with the SRAM full
   * - request
     - 37,044,362
     - 36,931,592
     - 4,800
     - 2,213,070
     - 0
     - 0
   * - record
     - 36,714,592
     - 36,609,822
     - 4,800
     - 2,575,809
     - 26,682,365
     - 20,145,296

``make fifo-bench-bad`` writes nine faulty copies of ``rtl/cdc_fifo.sv`` with the sed scripts in
``tests/cases/fifo_faults`` (``tb/fifo_faults`` when this record was made) and runs the bench on
each with seeds 1 and 2 at the four clock sets. It passed
in 1 min 25 s, with every run failing on every copy (``build/fifo_logs/fifo_bench_bad.log``). The
first three rows are the faults of the run record Port stage:

.. list-table::
   :header-rows: 1

   * - copy
     - block bench (run record Port stage)
     - FIFO bench, first failure of seed 1 in ``func_hi``
   * - ``skid_blocks_read``
     - ``directed`` fails
     - 8 of 8 fail: no record in the cycle after a transfer, while word 74 has waited since 301.760 ns
   * - ``drop_without_step_back``
     - ``random``, ``directed`` and ``reset_fab`` fail
     - 8 of 8 fail: SRAM read of slot 5, expected slot 4 for word 516
   * - ``gray_counts_read``
     - all twelve pass
     - 8 of 8 fail: free count 23 while 10 words are not yet taken from the SRAM
   * - ``gray_ahead_of_write``
     - not run
     - 8 of 8 fail: SRAM read of slot 0 before word 0 was written
   * - ``address_from_pointer``
     - not run
     - 8 of 8 fail: word 0 written to slot 1
   * - ``pop_without_read``
     - not run
     - 8 of 8 fail: pop of a non-empty FIFO without an SRAM read
   * - ``ready_misses_transfer``
     - not run
     - 8 of 8 fail: ``wr_ready`` 1 with a free count of 0
   * - ``skid_order``
     - not run
     - 8 of 8 fail: word 72 delivered as 0x0012b6fa9ddc, sent as 0x0012565e2abb
   * - ``never_live``
     - not run
     - 8 of 8 fail: ``wr_ready`` low with 0 words outstanding

With the Gray pointer fault the free count fails first, because the write side sees the extra
slot before it has a word to put there. The overwrite check on the SRAM write follows in the same
run. With ``+max_errors=100`` the run goes on, and among further free count failures seed 1 in
``func_hi`` shows (``build/fifo_faults_sweep/gray_counts_read/func_hi-1.log``):

.. code-block:: text

   [1029.260 ns] record FIFO: free count 23 while 10 words are not yet taken from the SRAM
   [1090.510 ns] record FIFO: write of word 576 overwrites slot 0, whose word 544 is not yet taken into a register
   [1090.530 ns] record FIFO: SRAM read of slot 0, which no longer holds word 544
   [1096.530 ns] record FIFO: word 544 delivered as 0x00904d5ebe96, sent as 0x00885d6d34b5

Over seeds 1 to 25 at the four clock sets with ``+max_errors=100`` (``build/fifo_faults_sweep/counts.txt``),
all 100 runs fail on each of the three faults. On ``gray_counts_read`` the overwrite check fires
in 99 of the 100 runs within the first 100 failures and the free count in all 100. On
``skid_blocks_read`` only the one-record-per-cycle check fires (100 runs).

``make fifo-bench-bad`` itself fails on a fault that no longer applies and on a copy that passes a
run. With a comment-only change, a sed script that matches nothing and ``skid_order`` as its
faults, it reported ``comment_only: FAIL, 4 of 4 runs pass``, ``not_applied: FAIL, the fault does
not apply`` and exited 1 (``build/fifo_bad_selftest/result.txt``).

While the sweep was first run, the one-record-per-cycle check failed 4 of 400 runs on the current
RTL, all at ``fast_mc``, each with the next word written exactly three ``clk_fab`` cycles before
the transfer, on an edge shared by both clocks. The synchronizer takes the old pointer on such an
edge, so the word can only be read one cycle later. The check now takes only words written
strictly before that edge, and the four runs and the whole sweep pass.

After the sed scripts moved to ``tests/cases/fifo_faults``, ``make fifo-bench-bad`` was run
again on the RTL of commit fe20b9d with ``FIFO_BAD_TREE`` outside the build area, beside a flow
run. It passed in 2 min 4 s, and each copy failed 8 of 8 runs with the same first failure as in
the table above::

   skid_order: caught in 8 of 8 runs, first [304.530 ns] record FIFO: word 72 delivered as 0x0012b6fa9ddc, sent as 0x0012565e2abb
   fifo-bench-bad: PASS, every run fails on each of the 9 faulty copies

Not checked
-----------

- The bench runs in two states. An unknown word is a random constant per SRAM and run, found
  through the data compare, and not an X. The four-state simulator was not used for this bench.
- Clocks are exact square waves. No synchronizer resolves late, and an edge shared by both clocks
  always resolves the same way in the simulator.
- The reset order is the bench's model of the block's reset control, not ``reset_control``
  itself.
- The account of the output and skid registers follows the specification's text cycle by cycle,
  so another correct design of those registers would fail the bench. The rate bounds of three and
  five cycles hold for two-flop synchronizers only.
- Only four clock ratios are run, ``clk_fab`` is always 1 GHz, and ``make fifo-bench-bad`` runs 8
  runs per copy.
- The FIFO bench is not part of the sign-off command's bench, coverage or mutants. ``make ci``
  runs ``make fifo-bench``, and ``make fifo-bench-bad`` runs only by hand. The whole of ``make ci``
  was not run with the FIFO bench in it.
