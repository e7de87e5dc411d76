Port stage: a flop between the fabric ports and the FIFO SRAMs
===============================================================

r18 ends the repair after the clock tree at -35.7 ps in ``func_hi`` and ``func_lo`` on the
flow's fitted wire estimate, and its worst paths run from the fabric write port into the write
FIFO's SRAM. The RTL was changed for this reason only. The idle latency was 7.49 ns against the
12 ns allowed in ``func_hi``, so a register stage fits in the budget.

Cause
-----

The read and write request FIFOs wrote their SRAM at the transfer edge, so the request went from
the ``fab_rd_*`` and ``fab_wr_*`` pins to the macro's data and enable pins with only the port
buffer between. The fabric takes 450 ps of the 1 ns ``clk_fab`` cycle and may change the inputs
right after the edge (minimum input delay 0), while the macro needs 50 ps of setup and 50 ps of
hold at every corner. The flow meets the hold with a chain of buffers on each pin, and at SS the
chain takes the setup that is left. From r18's ``4_cts_func_hi.rpt``, where 17 of the 18 buffers
are hold buffers (``func_lo`` has the same path):

.. code-block:: text

   Startpoint: fab_wr_addr[22] (input port clocked by clk_fab)
   Endpoint: u_fifo_wr.u_sram.u_macro
                         247.1  247.1   clock network delay (propagated)
                         450.0  697.1 v input external delay
        1    1.3   16.5    2.8  699.9 v fab_wr_addr[22] (in)
        1    0.8   11.5   31.0  730.9 v hold19054/Y (BUFx2_ASAP7_75t_R)
        1    2.0   14.8   25.6  756.5 v input487/Y (BUFx2_ASAP7_75t_L)
        1    1.8   17.0   34.3  790.8 v hold19055/Y (BUFx2_ASAP7_75t_R)
        1    0.6    9.1   23.9  814.7 v hold_mode_1_25222/Y (BUFx2_ASAP7_75t_L)
   ...
        1    6.6   35.0   36.5 1188.2 v hold_mode_2_27603/Y (BUFx2_ASAP7_75t_L)
                   26.5    2.1 1190.3 v u_fifo_wr.u_sram.u_macro/wdata_in[22] (fakeregfile_32x46)
                         -50.0 1154.6   library setup time
                               -35.7   slack (VIOLATED)

The issue-record and completion FIFOs had the same kind of path on their read side, because the
fabric's ``ready`` chose the SRAM read enable through four levels. An STA query on r18's
``4_cts.odb`` with the settings of ``flow/report_timing.tcl`` (``func_hi``, fitted wire estimate,
propagated clocks, setup at SS) gives for the worst path from each port:

.. list-table::
   :header-rows: 1

   * - path
     - setup slack (ps)
     - hold buffers on it
   * - ``fab_wr_addr[22]`` to ``u_fifo_wr`` write data
     - -35.7
     - 17
   * - ``fab_wr_valid`` to ``u_fifo_wr`` write enable
     - -13.7
     - 8
   * - ``fab_rd_addr[25]`` to ``u_fifo_rd`` write data
     - 9.3
     - 14
   * - ``fab_rd_valid`` to ``u_fifo_rd`` write enable
     - 58.1
     - 9
   * - ``fab_iss_ready`` to ``u_fifo_iss`` read enable
     - 58.2
     - 7
   * - ``fab_cpl_ready`` to ``u_fifo_cpl`` read enable
     - 46.1
     - 6

Fix
---

``cdc_fifo`` takes a parameter ``WRITE_STAGE``, which the top level sets for the two request
FIFOs. The request, its push and the write address are loaded into flops at the transfer edge,
and the SRAM is written from them at the next ``clk_fab`` edge. The Gray write pointer moves at
that same edge, so the controller side never sees a pointer ahead of its word. The write pointer,
``ready`` and the free count still move at the transfer edge, so the port accepts exactly the
transfers that it accepted before, and the FIFO still holds 32 words.

In the issue-record and completion FIFOs the SRAM read is decided from flops alone. A skid
register behind the macro output takes the staged word while a low ``ready`` holds the output
register, and a read is made unless the macro output and the skid register both hold a word.
``ready`` now only selects the loads of the output and skid registers. Up to three records wait
outside the SRAM instead of two. The specification describes both in its section FIFOs. The
review of the change replaced this skid register by two entries (section Review of the change),
and the area work by one skid register and a second read (section Area on the frozen outline).

Paths at the SRAM pins
----------------------

Every pin group of the four FIFO SRAMs, from ``make logic-timing`` on the synthesized netlist
(SS, ``func_hi``, ideal clocks, no wires). Before is r18's netlist, which is the netlist of
commit b7e4a04, and after is ``make logic-timing AREA=rtl_synth`` on the change as first made
(93a17c7). Levels are the cells between the launching flop or port and the pin, and a port reached
with no flop between is marked. After the review the same run finds no port at an SRAM pin
either. The egress FIFOs' read data then enters the output register or a skid entry (1 level,
268.7 ps), and their read enables start at the controller reset's ``clk_fab`` synchronizer (5
levels, 317.6 ps).

.. list-table::
   :header-rows: 1

   * - FIFO
     - pin
     - before: from, levels, arrival (ps)
     - port, no flop
     - after: from, levels, arrival (ps)
   * - ``u_fifo_rd``
     - write data
     - ``fab_rd_addr``, ``_id``, ``_len``, ``_qos``, 0, 460.8
     - yes, 46 pins
     - port register, 1, 95.8
   * - ``u_fifo_rd``
     - write address
     - write pointer, 2, 132.4
     - no
     - port register, 1, 95.8
   * - ``u_fifo_rd``
     - write enable
     - ``fab_rd_valid``, 2, 529.6
     - yes
     - port register, 1, 95.8
   * - ``u_fifo_rd``
     - read address
     - read pointer, 1, 127.1
     - no
     - read pointer, 1, 127.1
   * - ``u_fifo_rd``
     - read enable
     - pointer synchronizer and the queue's pop, 6, 286.8
     - no
     - the same, 6, 285.6
   * - ``u_fifo_rd``
     - read data
     - to the read queue through the map stage, 23, 944.9
     - no
     - the same, 24, 928.0
   * - ``u_fifo_wr``
     - write data
     - ``fab_wr_addr``, ``_id``, ``_len``, ``_qos``, 0, 460.8
     - yes, 46 pins
     - port register, 1, 95.8
   * - ``u_fifo_wr``
     - write address
     - write pointer, 2, 141.8
     - no
     - port register, 1, 95.8
   * - ``u_fifo_wr``
     - write enable
     - ``fab_wr_valid``, 2, 537.5
     - yes
     - port register, 1, 95.8
   * - ``u_fifo_wr``
     - read address
     - read pointer, 1, 127.1
     - no
     - read pointer, 1, 127.1
   * - ``u_fifo_wr``
     - read enable
     - pointer synchronizer and the queue's pop, 5, 297.6
     - no
     - the same, 4, 275.8
   * - ``u_fifo_wr``
     - read data
     - to the write queue through the map stage, 14, 955.2
     - no
     - the same, 24, 904.7
   * - ``u_fifo_iss``
     - write data
     - write payload SRAM through the record mux, 3, 373.8
     - no
     - the same, 3, 373.8
   * - ``u_fifo_iss``
     - write address
     - write pointer, 2, 138.4
     - no
     - the same, 2, 141.5
   * - ``u_fifo_iss``
     - write enable
     - ``u_pick.issued_op``, 3, 199.6
     - no
     - the same, 3, 201.5
   * - ``u_fifo_iss``
     - read address
     - read pointer, 1, 127.1
     - no
     - read pointer, 1, 127.1
   * - ``u_fifo_iss``
     - read enable
     - ``fab_iss_ready``, 4, 589.1
     - yes
     - pointer synchronizer, 6, 307.0
   * - ``u_fifo_iss``
     - read data
     - output register, 0, 239.8
     - no
     - output and skid registers, 1, 268.6
   * - ``u_fifo_cpl``
     - write data
     - write payload SRAM through the record mux, 3, 373.8
     - no
     - the same, 3, 373.8
   * - ``u_fifo_cpl``
     - write address
     - write pointer, 2, 128.1
     - no
     - the same, 2, 146.1
   * - ``u_fifo_cpl``
     - write enable
     - ``u_pick.issued_write``, 4, 231.3
     - no
     - the same, 4, 224.5
   * - ``u_fifo_cpl``
     - read address
     - read pointer, 1, 127.1
     - no
     - read pointer, 1, 127.1
   * - ``u_fifo_cpl``
     - read enable
     - ``fab_cpl_ready``, 4, 589.1
     - yes
     - pointer synchronizer, 6, 307.4
   * - ``u_fifo_cpl``
     - read data
     - output register, 0, 239.8
     - no
     - output and skid registers, 1, 268.6

No SRAM drove a port without a flop before the change either. The script's port check counts 96
pins on r18's netlist (46 data pins and the enable of each request FIFO, the read enable of each
egress FIFO) and fails, and none after it:

.. code-block:: text

   logic_timing: port-sram   34 bits  arrival   460.8 ps   0 levels  fab_wr_addr -> u_fifo_wr.u_sram.u_macro/wdata_in
   logic_timing: port-sram    1 bits  arrival   537.5 ps   2 levels  fab_wr_valid -> u_fifo_wr.u_sram.u_macro/wen_in
   logic_timing: port-sram    1 bits  arrival   589.1 ps   4 levels  fab_iss_ready -> u_fifo_iss.u_sram.u_macro/ren_in
   logic_timing: FAIL, 96 paths join a port and an SRAM pin with no flop between

   logic_timing: port-sram none, every port meets a flop before or after each SRAM

An STA query on the new netlist with the same settings finds no path from a ``fab_``, ``pt_`` or
``cfg_`` input to any output, so no fabric output depends on an input within a cycle.

Two paths join SRAMs directly inside ``clk_mc``: the request FIFOs' read data goes to the payload
SRAMs' write data with no cell between, and the payload SRAMs' read data reaches the egress FIFOs'
write data through the record mux. Neither touches a port, and the change leaves both.

Latency and size
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (b7e4a04)
     - port stage (93a17c7)
     - after the review
     - limit
   * - idle latency, ``func_hi``, worst of the twelve phases of the default seed
     - 7.486 ns
     - 8.217 ns
     - 8.217 ns
     - 12 ns
   * - idle latency, ``func_lo``, the same
     - 13.509 ns
     - 15.163 ns
     - 15.163 ns
     - 22 ns
   * - idle latency, worst over seeds 1 to 20, ``func_hi`` and ``func_lo``
     - not run
     - not run
     - 8.466 ns, 15.695 ns
     - 12 ns, 22 ns
   * - cell area after synthesis, macros included (um2)
     - 7,762.1
     - 7,910.8
     - 8,037.8
     -
   * - cells after synthesis
     - 53,475
     - 55,024
     - 55,833
     -
   * - flops after synthesis
     - 7,818
     - 8,018
     - 8,114
     -
   * - floorplan utilization on the frozen outline
     - 54.1% (r18)
     - not run
     - 56.1%
     - 54% +- 2
   * - clk_mc worst slack, ideal clocks, no wires (ps)
     - 249.1
     - 268.2
     - 216.4
     -

The latency is the bench's ``+test=latency`` run (``BENCH_OBJ=rtl_targets scripts/run_bench.sh
latency rate_switch``, the commands of ``make bench-targets``), and the seeds were run with
``+seed=N`` on the same build. Over all phases the port register adds exactly one fabric cycle.
The twelve phases of the default seed show 0.73 ns more in ``func_hi`` and 1.65 ns more in
``func_lo``. The RTL's worst case is one ``clk_fab`` plus six ``clk_mc`` cycles (8.5 ns and
16.0 ns), the specification's bound on the design is one plus seven (9.75 ns and 18.5 ns), and the
requirement's budget is two plus eight (12 ns and 22 ns).

The 200 flops of the port stage take about 58 um2. The rest of its 148.7 um2 lies in cell types
that the change does not add (651 fewer OAI22, 443 more AND4), so ABC mapped the whole netlist
differently, and the ``clk_mc`` slack moves for the same reason, because no ``clk_mc`` logic
changed. The review's fixes add 96 flops (a second skid entry of 47 flops in each egress FIFO and
two synchronizer flops) and six clock gates, and 127.0 um2 after synthesis. Their ``clk_mc`` worst
path runs from ``u_fifo_rd``'s read data through the address map into ``u_rdq.high_ready`` (22
levels), which the review did not change either.

The utilization comes from ``make floorplan AREA=rtl_synth``, which was run for this figure only
(scan insertion swaps 8,082 flops and keeps 32 synchronizer flops). The floorplan counts 7,357.3 um2
of cells against r18's 7,067.8 um2, 876.7 um2 of macros and the taps, on the core of
172.098 x 86.130 um fixed at freeze. ``scripts/check_floorplan.tcl`` on that floorplan fails:

.. code-block:: text

   check_floorplan: floorplan utilization 56.1%, core 172.10 x 86.13 um
   check_floorplan: FAIL utilization 56.1% at floorplan, target 54 +- 2

Every other item of the floorplan check passes. 56.1% is about 15 um2 of cells over the upper
bound. Section Area on the frozen outline brings it to 55.3%.

Review of the change
--------------------

A review of the change, from the requirements and the specification, reported the four findings
below. Each was reproduced before its fix and is fixed on this branch. The review's own
FIFO bench (both FIFO kinds behind the block's reset glue, a sweep of 216 runs over both modes,
three reset widths, six seeds and three reset mixes) was copied to ``build/rtl_review``, and its
glue was brought up to date with the top level after the reset fix. It is not part of the
repository.

Held SRAM output (F3, medium)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The egress FIFOs used the macro output as a stage that holds its word across an edge without a
read. The frozen FIFO did so too. The project's SRAM models held the word, but the kit's models
set ``rdata_out`` unknown at every read-clock edge without ``ren_in``. With records A to D waiting
and ``ready`` low from edge 1, C sat on the macro output at edge 2 while the output and skid
registers were full, no read was made, C became unknown, and the unknown word went out at edge 4.

Every word read is now taken at the next edge into the output register or one of two skid
entries, and a read is made only when those three registers can take the word with ``ready``
held low. One record still leaves per cycle after a stall. The second skid entry was later replaced by a
second read of the word (section Area on the frozen outline). Both SRAM models now follow the kit's
read rule, so the bench sees the fault. The request FIFOs are popped, and the payload SRAMs read,
exactly one cycle before their data is used (``request_queue``'s insert and re-key, ``command_out``),
and the whole bench passes with both models changed.

.. list-table::
   :header-rows: 1

   * - run, SRAM models with the kit's read rule
     - frozen FIFO (b7e4a04)
     - port stage (93a17c7)
     - this branch
   * - ``make bench`` (``DUT_ROOT`` trees in ``build/rtl_trees``)
     - ``reset_fab``, ``random`` and ``directed`` fail
     - ``random`` and ``directed`` fail
     - 12 of 12 pass
   * - review's FIFO sweep, 216 runs
     - 180 fail
     - 180 fail
     - none fail

.. code-block:: text

   random       FAIL    0.16 s  [5542.453 ns] scoreboard: issue record 0x000000000000 received, 0x1bd40027ee6d expected (write 0, ID 111, len 5, addr 0x00027ee6d)
   directed     FAIL    0.09 s  [6193.453 ns] scoreboard: issue record 0x000000000000 received, 0x00ba00e0e858 expected (write 0, ID 2, len 14, addr 0x200e0e858)

Verilator gives the unknown word as zero, which the scoreboard catches in the record.

Ports open in front of logic in reset (breach of a requirement)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``rst_fab_n`` was synchronized in ``clk_fab`` and ``clk_mc`` separately. After its release the
fabric side left the reset first, and in ``func_lo`` the ports took transfers while the
controller side's FIFO read logic was still in reset. At its assertion ``ready`` fell one
``clk_fab`` edge after the fabric's synchronized reset, and in ``func_hi`` the controller side
could already be in reset by then.

``ready`` now falls with the fabric's synchronized reset, at the second ``clk_fab`` edge after
the pin. The controller side takes that synchronized reset through its own synchronizer, so it
enters the reset after the ports have closed. Its release is brought back into ``clk_fab``
(``fab_rst_mc_fab``), and the ``clk_fab`` FIFO sides stay in reset until it arrives. That costs
four synchronizer flops, and ``signoff/crossings.toml`` lists the two new crossings. The release
order is in the specification, section Resets.

The bench now fails a request transfer made before the controller side can have left the reset
(counted in ``clk_fab`` and ``clk_mc_out`` edges from the pin's rise), and ``ready`` high at the
third ``clk_fab`` edge after a reset pin falls (the fourth before). ``+test=reset_fab`` gained six
fabric resets in ``func_lo`` under traffic. ``rst_fab_n`` alone runs seven times in
``+test=reset_fab`` and ``rst_mc_n`` alone three times in ``+test=reset_mc`` (once during a rate
switch), each under traffic and with a request waiting on each port for the first cycle of
``ready``. ``rst_cfg_n`` alone runs twice in ``+test=reset_cfg`` under traffic, where the ports
stay open and neither check may fire. On the RTL of 93a17c7, ``+test=reset_fab`` fails both checks
with every seed tried (1 to 8):

.. code-block:: text

   [3090.453 ns] read port: ready high at the third clk_fab edge after a reset pin fell
   [5963.484 ns] read port: transfer while the controller side of its FIFO is in reset

In the review's bench, twelve runs of twelve fabric resets each (seeds 1 to 6, both modes, 40 ns
resets, ``build/rtl_review/counts.txt``):

.. list-table::
   :header-rows: 1

   * - transfers accepted
     - 93a17c7
     - this branch
   * - while the controller side was in reset
     - 89 (3 to 11 per run)
     - 0
   * - at an edge where the fabric side was in reset
     - 55 (1 to 11 per run)
     - 0

The new order also closes a gap that the sweep showed at reset pulses of 6 to 9 ns in
``func_lo``, below the four ``clk_lo`` cycles that the interface asks for. There the read side of
an egress FIFO could leave the reset while the other side's pointer from before it was still in
its synchronizer, and deliver old records. With the project's holding SRAM model, one of the 72
such runs failed on the frozen FIFO and on 93a17c7, and none fails on this branch. In 120 more
runs at 6 to 9 ns in ``func_lo`` (``build/rtl_review/sweep_edge.sh``) the frozen FIFO fails 6 and
this branch none. At 3 to 6 ns, under 2.4 ``clk_lo`` cycles, 10 of 120 runs still fail on this
branch (21 of 120 on the frozen FIFO).

Latency figures (F1, F2, low)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The figures of 8.22 ns and 15.16 ns were the worst of the twelve phases that one seed samples, and
one ``clk_fab`` plus seven ``clk_mc`` cycles was called the budget. The RTL takes at most one
``clk_fab`` and six ``clk_mc`` cycles (8.5 ns and 16.0 ns), because the phase ahead of the pointer
synchronizer is at most one ``clk_mc`` cycle. One plus seven (9.75 ns and 18.5 ns) is the
specification's bound on the design, which allows a synchronizer one late edge, and the
requirement's budget is two ``clk_fab`` plus eight ``clk_mc`` cycles (12 ns and 22 ns).
``+test=latency`` over seeds 1 to 20 on this branch gives 8.157 to 8.466 ns (worst with seed 8)
in ``func_hi`` and 15.001 to 15.695 ns (worst with seed 7) in ``func_lo``
(``build/rtl_runs2/latency_seeds.txt``). The specification and design review row 20 now quote
these.

Port register load
^^^^^^^^^^^^^^^^^^

``stage_address`` and ``stage_data`` loaded on every ``clk_fab`` edge, 102 flops toggling on an
idle bus. They now load on a transfer only.

Checks run
----------

On the RTL after the review (logs in ``build/rtl_runs2``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make bench``, twelve runs (``BENCH_OBJ=rtl_bench``)
     - pass, ``column_per_kcycle`` 500, ``ingress_per_kcycle`` 1,000, ``switch_gap_lo_cycles`` 19
   * - the same build, ten runs with seeds 11 to 18
     - pass, 80 of 80
   * - ``signoff run`` with ``--only lock,design,bench,coverage,mutants``, ``-j 4``
     - partial as asked, design, bench, coverage and mutants pass, lock not applicable in a worktree
   * - coverage
     - 99.58% of lines (947 of 951), 98.30% of branches (404 of 411), the same seven points missed as before, none in the FIFOs or the reset control
   * - mutants
     - 28 of 30 over all modules, 20 of 20 in control logic, the same two survivors in the test-mode logic of the clock mux as before. Mutants in the new skid load, the new reset synchronizers and ``fab_closed`` were drawn and caught.
   * - latency and rate-switch runs
     - pass, 100 switches in 13,318 ``clk_lo`` cycles, worst gap 19 cycles, shortest ``clk_mc_out`` pulse 625 ps
   * - ``+test=latency`` with seeds 1 to 20
     - pass, worst 8.466 ns and 15.695 ns
   * - ``make rtl-equiv`` against fcdf330, ``cdc_fifo`` and ``reset_control`` cut out
     - pass, 17,732 of 17,732 points in 560 s
   * - ``scripts/rtl_equiv.sh`` on a copy with two faults
     - fails at exactly the two faulty points
   * - ``make logic-timing AREA=rtl_synth``
     - pass, no port meets an SRAM pin
   * - ``scripts/check_floorplan.tcl`` on ``make floorplan AREA=rtl_synth``
     - fails, utilization 56.1% against 54% +- 2
   * - ``tb/reset_xcheck_tb.sv`` on the RTL in Icarus Verilog, with the SRAM models as changed
     - pass, 13 outputs known through power-on and each reset alone, ``fab_rd_ready`` up 5.630 ns after ``rst_fab_n`` and 17.630 ns after ``rst_mc_n`` in ``func_hi``
   * - review's FIFO sweep (``build/rtl_review``)
     - 0 of 216 fail
   * - ``make bench-bad`` (the bench on 93a17c7's RTL with the SRAM models as changed)
     - pass, ``random``, ``directed`` and ``reset_fab`` fail there. With ``BAD_RTL=HEAD`` it fails, 0 of 3.

``make rtl-equiv`` cannot prove the whole design against the frozen RTL, because the FIFOs and the
reset control are not cycle-equivalent with it. The script replaces ``cdc_fifo`` and
``reset_control`` on both sides by their port lists and ties ``fab_rst_mc_fab``, the one output
that the reference lacks, low in the tree under test. Every input of a cut module is an
equivalence point, and its outputs become inputs of the design that both sides share. At first the
outputs were left undriven, and Yosys read them as unknown, which matches any value: with
``reset_control`` cut out that way, a copy whose ``u_fifo_rd`` ``wr_valid`` had lost
``fab_closed`` proved (17,519 of 17,520 points, only ``fab_wr_ready`` unproven, log not kept). With
the outputs shared, the copy with ``fab_wr_ready``'s AND made an OR and that ``wr_valid`` fault
fails at ``fab_wr_ready`` and ``u_fifo_rd.wr_valid``, and the tree itself proves.

On this RTL the workload's column figure read 499 with the bench as it was, against the goal of
at least 500. The stream was one column command every two cycles in both versions (1,999 commands
over 3,996 cycles against 2,000 over 3,998), but the figure counted the commands in a window of
3,999 cycles, and the port register moved the stream's phase by one cycle. The bench now takes the
rate from the first to the last column command of the window. It reads 500 on this RTL and on
b7e4a04, and 333 on a copy whose ``TS0`` tCCD_S resets to 3.

The sign-off command's bench gives ``switch_gap_lo_cycles`` 20, against 19 in ``runs/signoff.csv``
and 19 in ``make bench``, whose build differs (unique X initialization and a fixed seed). The
figure's limit is 64. ``runs/signoff.csv`` was not renewed, so the record check of the next full
sign-off will see this 5% move.

Area on the frozen outline
--------------------------

After the review the floorplan on the frozen outline reached 56.1%, and the floorplan check allows
54% +- 2. The aim was 55.5% or less, which leaves room for the variation of scan insertion, with
the outline, the check and the fixes of the review unchanged.

Cause
^^^^^

r18's floorplan (``build/flow``) and those of ``make floorplan AREA=...`` were split by cell kind
with ``scripts/floorplan_area.tcl`` (logs ``build/rtl_area/floorplan_area_*.log``). Macros (876.7 um2) and taps (70.0 um2) are the same in all of
them.

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (b7e4a04)
     - after the review (23a19b1, ``rtl_synth``)
     - second read (46c4741, ``rtl_area1``)
     - address from the Gray pointer (1cf9ebb, ``rtl_area2``)
   * - flops after synthesis
     - 7,818
     - 8,114
     - 8,022
     - 8,012
   * - clock gates after synthesis
     - 81
     - 87
     - 85
     - 85
   * - cell area after synthesis, macros included (um2)
     - 7,762.1
     - 8,037.8
     - 7,954.7
     - 7,921.0
   * - flops, clock gates and synchronizers at floorplan (um2)
     - 2,868.7
     - 2,978.1
     - 2,944.0
     - 2,940.3
   * - other cells at floorplan (um2)
     - 4,215.7
     - 4,396.0
     - 4,345.2
     - 4,302.7
   * - floorplan utilization
     - 54.18%
     - 56.14%
     - 55.56%
     - 55.25%

Each FIFO kind was also synthesized alone with the flow's mapping steps and without scan
(``scripts/module_area.tcl``, cell area without the macro, ``build/rtl_area/modules``):

.. list-table::
   :header-rows: 1

   * - FIFO alone
     - r18 (b7e4a04)
     - after the review (23a19b1)
     - this change (1cf9ebb)
   * - request FIFO, area (um2) and flops
     - 45.4, 57
     - 59.6, 110
     - 61.5, 105
   * - egress FIFO, area (um2) and flops
     - 61.9, 105
     - 111.4, 199
     - 91.8, 153

A flop costs 0.364 um2 at floorplan, after scan insertion. Against r18, the 289.6 um2 after the
review came from these causes:

.. list-table::
   :header-rows: 1

   * - cause
     - um2 at floorplan
   * - port registers, 104 flops (46 data, 5 address and the write flag in each request FIFO)
     - 37.9
   * - first skid entry, 94 flops
     - 34.2
   * - second skid entry, 94 flops
     - 34.2
   * - reset synchronizers, 4 flops, and 6 clock gates
     - 3.0
   * - FIFO logic (egress FIFO +21.5 each, request FIFO -1.5 each, from the FIFOs alone)
     - 40.0
   * - unchanged logic mapped differently by ABC
     - about 140

The port registers' load enable was already a clock gate. Synthesis gates every group of four or
more flops with a common enable (``flow/synth.tcl``), and the netlist after the review has one
``ICGx1`` per request FIFO with ``wr_push`` as its enable, so there were no enable muxes to
remove, and that gated branch of ``clk_fab`` was already in the design. The last row comes from
synthesis and not from the design. The age matrices of the request queues (``u_rdq.older_than``,
``u_wrq.older_than``), whose RTL is unchanged, feed 37 ``OA211`` cells in r18's netlist, 372
after the review and 3 after this change.

Change
^^^^^^

The egress FIFOs keep the output register and one skid register. A word on the macro output is
taken at the next edge into the output register, or into the skid register if the output keeps
its record. If both hold a record and ``ready`` is low at that edge, the word is dropped and the
read pointer steps back by one, so the word is read again. No read is made while the skid
register is full and a word is on the macro output. The Gray pointer sent to the write side
counts only the words taken into a register, so the slot of a dropped word stays occupied until
the word is read again, and read-after-write is unchanged because a slot is read only after its
write has crossed the pointer synchronizer. While records wait and ``ready`` is high, one
leaves in every cycle, also right after a stall. The read is still decided from flops, and every
word read is either taken into a flop at the next edge or never used. The FIFO alone shrinks from
111.4 to 91.8 um2, and the floorplan from 56.14% to 55.56%.

The request FIFOs' SRAM write address is now decoded from the Gray write pointer, which still
holds the staged word's address until the SRAM write, instead of five port-register flops. The
request FIFO alone grows by 1.9 um2 with it, because the decode costs more than the five flops
save without scan, yet the whole netlist came out 33.7 um2 smaller after synthesis and the
floorplan at 55.25%. That gain, and 52 um2 of the growth over r18 that remains, come from the
mapping of unchanged logic, so the margin to 55.5% is not a property of the FIFO alone.

.. code-block:: text

   check_floorplan: floorplan utilization 56.1%, core 172.10 x 86.13 um
   check_floorplan: FAIL utilization 56.1% at floorplan, target 54 +- 2
   check_floorplan: floorplan utilization 55.3%, core 172.10 x 86.13 um
   check_floorplan: build/rtl_area2/results/asap7/yerres_sched/base/2_3_floorplan_tapcell.odb meets the floorplan and scan targets

The first two lines are ``build/rtl_synth`` and the last two ``build/rtl_area2``, from
``scripts/check_floorplan.tcl`` on the floorplan database after the taps.

Bench additions
^^^^^^^^^^^^^^^

No run of the bench judged one record per cycle after a stall. ``+test=directed`` now requires
the issue records that waited through a stall to leave in consecutive ``clk_fab`` cycles once
``ready`` is high. Three copies of the new FIFO, each with one fault, were run through all twelve
bench runs (``build/rtl_fault``):

.. list-table::
   :header-rows: 1

   * - fault
     - bench
     - review's FIFO bench
   * - no read while the skid register is full
     - ``directed`` fails (a gap after 2 of 32 waiting records)
     - not run
   * - the read pointer does not step back on a drop
     - ``random``, ``directed`` and ``reset_fab`` fail
     - not run
   * - the Gray pointer counts the dropped word as read
     - all twelve pass
     - fails in 9 of 9 runs without resets, ``ready`` high 5% to 50% of cycles (records out of order, ``build/rtl_review/commit_fault_glue.txt``)

The last fault lets the write side reuse the slot of a dropped word. The pick issues a column
command only while each egress FIFO shows more than two free slots, and no bench run reached a
case where a count one too high let a record overwrite a waiting one. The review's FIFO bench,
which is not part of the repository, drives the FIFO alone and finds it (``build/rtl_review``,
built with the glue after the reset fix), and its sweep of 216 runs passes on this RTL. The
project's own FIFO bench (``make fifo-bench``) now fails on all three copies (run record FIFO
bench).

Checks run
^^^^^^^^^^

On commit 1a090aa (logs under ``build/``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make bench``, twelve runs (``BENCH_OBJ=rtl_bench5``)
     - pass, ``column_per_kcycle`` 500, ``ingress_per_kcycle`` 1,000, ``switch_gap_lo_cycles`` 19
   * - ``make bench-bad`` (``build/rtl_bench_bad3``)
     - pass, ``random``, ``directed`` and ``reset_fab`` fail on 93a17c7. With ``BAD_RTL=HEAD`` it fails, 0 of 3.
   * - ``signoff run`` with ``--only lock,design,bench,coverage,mutants``, ``-j 4`` (``build/rtl_signoff/function3``)
     - partial as asked, design, bench, coverage and mutants pass, lock not applicable in a worktree, ``switch_gap_lo_cycles`` 20
   * - coverage
     - 99.58% of lines (944 of 948), 98.30% of branches (404 of 411), the same seven points missed as before, none in the FIFOs or the reset control
   * - mutants
     - 28 of 30 over all modules, 20 of 20 in control logic, the same two survivors in the test-mode logic of the clock mux. A mutant of the new output register's data was drawn and caught.
   * - latency and rate-switch runs (``BENCH_OBJ=rtl_targets3``)
     - pass, 8.217 ns and 15.163 ns over the default seed's phases, 100 switches in 13,318 ``clk_lo`` cycles, worst gap 19 cycles, shortest ``clk_mc_out`` pulse 625 ps
   * - ``+test=latency`` with seeds 1 to 20 (``build/rtl_area/latency_seeds.txt``)
     - pass, worst 8.466 ns (seed 8) and 15.695 ns (seed 7), as before the change
   * - ``make rtl-equiv`` against fcdf330, ``cdc_fifo`` and ``reset_control`` cut out (``build/rtl_equiv4``)
     - pass, 17,732 of 17,732 points
   * - ``scripts/rtl_equiv.sh`` on a copy with ``fab_wr_ready``'s AND made an OR and ``u_fifo_rd`` ``wr_valid`` without ``fab_closed`` (``build/rtl_equiv4_fault``)
     - fails at exactly ``fab_wr_ready`` and ``u_fifo_rd.wr_valid``
   * - ``make logic-timing AREA=rtl_area2`` (``build/rtl_area/logic_timing.log``)
     - pass, no port meets an SRAM pin, ``clk_mc`` worst slack 274.5 ps
   * - ``scripts/check_floorplan.tcl`` on ``make floorplan AREA=rtl_area2``
     - pass, utilization 55.3% (55.252%)
   * - review's FIFO sweep, 216 runs (``build/rtl_review/sweep_rtlarea_glue.log``)
     - 0 fail
   * - ``scripts/reset_xcheck.sh`` on the synthesized netlist of ``build/rtl_area2``, before scan (``build/rtl_xcheck3``)
     - pass, 13 outputs known through power-on and each reset alone, ``fab_rd_ready`` up 5.640 ns after ``rst_fab_n`` and 17.640 ns after ``rst_mc_n``

The request FIFOs' SRAM write address now comes from the Gray write pointer through 5 levels
(423.7 ps, 496.3 ps of slack in ``clk_fab``) instead of from a port-register flop through 1
level (95.8 ps). The egress FIFOs' read enables take one level more (7 levels, 339.6 ps at
``u_fifo_iss``), for the compare of the read address with the synchronized write pointer.

Not run and open
----------------

- The floorplan on the frozen outline reaches 55.3% (section Area on the frozen outline), 0.25%
  under the 55.5% aimed at. Synthesis mapped the unchanged logic with 52 to 140 um2 more than in
  r18 (0.35% to 0.95% of the core) across the RTL versions of this record, so a later RTL change
  of any size can move the figure by as much.
- No placement, clock tree or routing has run on the new RTL, so the setup and hold at the
  fabric ports after the tree are not known, nor how many hold buffers the flow puts in front of
  the port registers.
- Gate-level simulation, the scan flush, the four-state reset simulation on a scan netlist and
  the crossings check need the routed netlist and have not run on this RTL. The two new crossings are
  listed but not yet checked.
- The FIFO interior is checked only by the bench and the review's FIFO sweep. No proof covers the
  port register, the skid register or the second read. A Gray read pointer that counts a dropped
  word as read passes the block's bench and fails only the review's FIFO bench, which is not part
  of the repository.
- While the output and skid registers of an egress FIFO are full and ``ready`` is low, the SRAM
  is read in every second ``clk_fab`` cycle.
- A fabric reset pulse of 3 to 6 ns in ``func_lo``, under the four ``clk_lo`` cycles that the
  interface asks for, can still deliver old records (10 of 120 sweep runs).
- The request ports' transfers are judged against release edges that the bench counts from the
  pins, which bound the controller side's release from below. The register port is judged only
  while ``rst_cfg_n`` is low, and the egress ports only by the scoreboard.
- ``ready`` falls at the second ``clk_fab`` edge after a reset pin, so a transfer at that edge is
  taken and then discarded by the flush, as the interface allows.
