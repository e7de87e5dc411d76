Bench faults: the egress reserve
================================

A fault of one line in the pick passed every run of the block bench. This record gives what the
bench lacked, the check added to the ``directed`` run, and the runs made with it. The RTL is that
of commit 3cfa380, unchanged. Every figure below is from the bench of the commit that adds this
record, built by ``scripts/run_bench.sh`` (Verilator, two states, the SRAM models of ``sim``).

The fault
---------

``rtl/pick.sv``, the register ``egress_room`` that enables column commands:

.. code-block:: text

   egress_room <= issue_free > EGRESS_RESERVE && completion_free > EGRESS_RESERVE;    (RTL)
   egress_room <= issue_free >= EGRESS_RESERVE && completion_free > EGRESS_RESERVE;   (fault)

With the fault the pick still issues a column command when the issue-record FIFO shows two free
words. The specification (Yerres-SCHED specification, section Ordering and the pick) requires that
the egress FIFOs are never overrun, so the pick must issue no column command while either has fewer
free words than the commands in flight between the pick and the FIFO write. A record that arrives at
a full FIFO is not written, because the FIFO's ``wr_ready`` is not used by the writer.

What the bench had
------------------

- A bound in every run: column commands at ``cmd_`` beyond the issue records taken at
  ``fab_iss_ready``, and write commands beyond the completions taken, never more than 36.
- The ``directed`` run's stalls (``stall_egress``): the issue-record port's ready held low while 40
  reads to one row of one bank issue, so column commands are at least tCCD_L apart (4 cycles at the
  reset timing).

The largest count owed in the ``directed`` run was 33 on the RTL and 34 on the faulty copy. Both are
within the bound of 36 and within the FIFO, which holds 34 records (32 SRAM words and the output
and skid registers, Yerres-SCHED specification, sections FIFOs and Memories), so the faulty copy
lost no record and no run failed. A temporary print of the largest count owed was used to read
these two figures and was taken out. In the stalls added below, the faulty copy loses a record at
one column command every cycle and none at one every two cycles.

What was added
--------------

- The bound is now 34 in every run, the FIFO's capacity. A record is written into its FIFO at the
  edge that loads its command into ``cmd_``, so the commands counted at the port are the records
  written, and one more than 34 is a record that was not written.
- ``egress_stall_at_rate`` in the ``directed`` run, after the single-ID stream: from an empty FIFO,
  one record port's ready is held low while 48 row hits to the open home rows of the four bank
  groups of ``func_hi`` are sent, until column commands stop. It fails when more than 34 commands
  issued into the stalled FIFO, then releases ready and requires the waiting records to leave in
  consecutive ``clk_fab`` cycles and in order (scoreboard). It runs for the issue-record port
  (reads) and the completion port (writes), at the reset timing and with tCCD_L and tCCD_S at
  1 cycle, the least that the registers take. It fails when the run is not in ``func_hi``.
- ``make bench-faults`` (``scripts/bench_faults.sh``): the bench on copies of the RTL with one
  fault each from ``tests/cases/bench_faults``. A fault's header names its file and the runs that
  must fail. The target passes only if each fault applies and every named run fails. It holds
  this fault (``egress_reserve.sed``). It runs by hand, outside ``make ci``.

Results
-------

The stall at the column rate on the RTL (``build/bench/obj-directed.log``):

.. list-table::
   :header-rows: 1

   * - port
     - tCCD_L, tCCD_S (cycles)
     - commands into the stalled FIFO
     - column commands, cycles from the first to the last
   * - issue record
     - 4, 2
     - 33
     - 33 in 64
   * - completion
     - 4, 2
     - 33
     - 33 in 64
   * - issue record
     - 1, 1
     - 34
     - 34 in 33
   * - completion
     - 1, 1
     - 34
     - 34 in 33

At one column command every cycle the FIFO ends full. On the faulty copy the first of these stalls
gives 34 and the third 35, and the run stops at the bound::

   directed     FAIL    0.29 s  [13752.453 ns] egress: 35 column commands issued beyond the issue records taken

``make bench-faults``::

   egress_reserve: directed fails: [13752.453 ns] egress: 35 column commands issued beyond the issue records taken
   bench-faults: PASS, every named run fails on each of the 1 faulty copies

The same fault on the completion side (``completion_free >= EGRESS_RESERVE``), run by hand through
``scripts/bench_faults.sh`` and not kept as a case, fails ``directed`` at 14,062 ns ("write
commands issued beyond the completions taken"), after 34 writes into the stalled completion FIFO
at the reset timing.

``scripts/bench_faults.sh`` was run on three bad cases outside the repository and failed on each:
a fault without the header ("names no file of the RTL or no runs"), a fault whose text is not in
the file ("does not apply"), and ``EGRESS_RESERVE`` raised to 3, on which ``directed`` passes
("1 of 1 named runs do not fail"). The bench before this change passed ``directed`` on the faulty
copy.

With the change, on the RTL:

- ``make bench``: all twelve runs pass, ``directed`` in 2.2 s and the twelve in 11 s, against
  40 s for all runs together.
- ``signoff run --only lock,design,bench,coverage,mutants``: PASS (bench 19 of 19, coverage 3 of
  3, mutants 2 of 2, with survivors 13 and 20 of the draw as before).
- ``signoff run --only gatesim`` on the synthesis of the checkout's RTL (``make reference``): all
  twelve runs pass from the three random starts and from all ones. The routed netlist's half of the
  check did not run, since the routed design was not on the build machine and the flow's rebuild
  had not reached it (``files.odb`` missing, so the check reports an error).

Not run
-------

- The changed bench on the routed pulse variant (gate-level simulation in ``make signoff``). The
  sign-off figures of the README are those of run r36, made with the bench before this change.
- The nine faulty FIFO copies of ``tests/cases/fifo_faults`` against the block bench with the new
  stall.

Weaknesses
----------

- ``scripts/bench_faults.sh`` repeats the shape of the closing verdict of
  ``scripts/fifo_bench_bad.sh`` (nine lines, found by the duplicates tool).
