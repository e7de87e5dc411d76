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
outside the SRAM instead of two. The specification describes both in its section FIFOs.

Paths at the SRAM pins
----------------------

Every pin group of the four FIFO SRAMs, from ``make logic-timing`` on the synthesized netlist
(SS, ``func_hi``, ideal clocks, no wires). Before is r18's netlist, which is the netlist of
commit b7e4a04, and after is ``make logic-timing AREA=rtl_synth`` on this change. Levels are
the cells between the launching flop or port and the pin, and a port reached with no flop between
is marked.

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
     - after
     - limit
   * - idle latency, ``func_hi``, worst phase
     - 7.486 ns
     - 8.217 ns
     - 12 ns
   * - idle latency, ``func_lo``, worst phase
     - 13.509 ns
     - 15.163 ns
     - 22 ns
   * - cell area after synthesis (um2)
     - 7,762.1
     - 7,910.8
     -
   * - cells after synthesis
     - 53,475
     - 55,024
     -
   * - flops after synthesis
     - 7,818
     - 8,018
     -
   * - clk_mc worst slack, ideal clocks, no wires (ps)
     - 249.1
     - 268.2
     -

The latency is the bench's ``+test=latency`` run (``BENCH_OBJ=rtl_targets scripts/run_bench.sh
latency rate_switch``, the commands of ``make bench-targets``). Over all phases the port register
adds exactly one fabric cycle, but the run samples twelve phases per mode, so its worst case grows
by 0.73 ns in ``func_hi`` and 1.65 ns in ``func_lo``. Both stay within the specification's budget
of one ``clk_fab`` and seven ``clk_mc`` cycles (9.75 ns and 18.5 ns).

The 200 new flops take about 58 um2. The rest of the 148.7 um2 lies in cell types that the change
does not add (651 fewer OAI22, 443 more AND4), so ABC mapped the whole netlist differently, and
the ``clk_mc`` slack moves for the same reason, because no ``clk_mc`` logic changed.

Checks run
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make bench``, twelve runs
     - pass, ``column_per_kcycle`` 500, ``ingress_per_kcycle`` 1,000, ``switch_gap_lo_cycles`` 19
   * - ``signoff run`` with ``--only lock,design,bench,coverage,mutants``
     - partial as asked, design, bench, coverage and mutants pass, lock not applicable in a worktree
   * - coverage
     - 99.58% of lines, 98.27% of branches
   * - mutants
     - 28 of 30 over all modules, 20 of 20 in control logic, the same two survivors as before
   * - latency and rate-switch runs
     - pass, 100 switches in 13,318 ``clk_lo`` cycles, worst gap 19 cycles, shortest ``clk_mc_out`` pulse 625 ps
   * - ``make rtl-equiv`` against fcdf330 with ``cdc_fifo`` cut out
     - pass, 17,542 of 17,542 points in 411 s
   * - ``make rtl-equiv`` on a copy with two faults
     - fails at exactly the two faulty points
   * - ``make logic-timing AREA=rtl_synth``
     - pass, no port meets an SRAM pin
   * - ``scripts/logic_timing.tcl`` on r18's netlist
     - fails, 96 port-to-SRAM pins

``make rtl-equiv`` can no longer prove the whole design against the frozen RTL, because the FIFOs
are not cycle-equivalent with it. The script now replaces ``cdc_fifo`` on both sides by its port
list. Every FIFO input is an equivalence point, the FIFO outputs count as equal on both sides, and
every other register and port is proven as before. The faulty copy had ``fab_wr_ready``'s AND made
an OR and ``u_fifo_rd``'s ``wr_valid`` without ``fab_closed``, and the two unproven points were
``fab_wr_ready`` and ``u_fifo_rd.wr_valid``. The first way of cutting the module out,
``read_slang --blackboxed-module``, left FIFO inputs that are driven by unnamed logic unpaired, and
it missed the second fault.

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

Not run and open
----------------

- No placement, clock tree or routing has run on the new RTL, so the setup and hold at the
  fabric ports after the tree are not known, nor how many hold buffers the flow puts in front of
  the port registers.
- The cell area grows by 1.9% on the outline fixed at freeze, where r18 sits at 54.1%. The scan
  flops and hold buffers that the 200 new flops bring are not counted yet.
- Gate-level simulation, the scan flush, the four-state reset simulation and the crossings check
  run on the routed netlist and have not run on this RTL.
- The FIFO interior is checked only by the bench. No proof covers the port register or the skid
  register, and no bench run measures the egress rate after a stall.
