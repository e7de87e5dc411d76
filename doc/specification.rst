Yerres-SCHED specification
==========================

Yerres-SCHED is the command scheduler of one x16 LPDDR5 channel. Read and write requests arrive from the fabric on ``clk_fab``, cross into the controller clock ``clk_mc`` through two-clock FIFOs, are mapped to bank, row and column, wait in two queues, and leave as one DRAM command per controller cycle on a 48-bit bus to the DFI sequencer. The block also carries a 280-bit pass-through bus from west to east. It is one flat level, ``yerres_sched``, implemented in ASAP7 and closed at SS (0.63 V, 100 C) for setup and at SS and FF for hold. Everything seen at the ports and registers is in the Yerres-SCHED interface document, which is part of this specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - module (instance)
     - clock
     - function
   * - ``cdc_fifo`` (``u_fifo_rd``, ``u_fifo_wr``, ``u_fifo_iss``, ``u_fifo_cpl``)
     - both
     - Gray-pointer FIFO of 32 words around one ``fakeregfile_32x46``, with a flop between every fabric port and the SRAM
   * - ``address_map``
     - mc
     - both maps with their XOR bank hash, and the same-ID search of a new request
   * - ``request_queue`` (``u_rdq``, ``u_wrq``)
     - mc
     - ``QUEUE_DEPTH`` entries, their state in flops, the request in a ``fakeregfile_64x64`` (``u_rdq_payload``, ``u_wrq_payload``)
   * - ``bank_timers``
     - mc
     - open row per bank and the per-bank, per-group and channel timers with registered ready bits
   * - ``refresh``
     - mc
     - per-bank refresh debt, MR4 scaling, activation counts and refresh management
   * - ``pick``
     - mc
     - one command per cycle
   * - ``command_out``
     - mc
     - command and tag registers, issue records and write completions
   * - ``rate_switch``
     - mc
     - the mode change sequence and the re-key
   * - ``register_file``, ``config_shadow``
     - cfg, mc
     - registers, and their shadow copies on the controller side
   * - ``pass_through``
     - fab
     - two stages each way, clock-gated by valid
   * - ``clock_mux`` (``u_clk_mux``), ``reset_sync``, ``clock_gate``, ``sync_cell``, ``clock_test_mux``
     - all
     - wrappers around kit cells

``QUEUE_DEPTH`` is the sizing parameter of the block. It is 24, and values from 24 to 48 are accepted.

Request path
------------

The idle latency is budgeted in edges after the ``clk_fab`` edge that transfers a request:

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - ``clk_fab`` 0
     - transfer: request into the port register, update of the write pointer, ``ready`` and the free count
   * - ``clk_fab`` 1
     - write into the FIFO SRAM from the port register and update of the Gray write pointer
   * - ``clk_mc`` 0 to 1
     - phase between the clocks
   * - ``clk_mc`` 1, 2
     - pointer synchronizer
   * - ``clk_mc`` 3
     - FIFO SRAM read; map, hash and same-ID search on the read data in the following cycle
   * - ``clk_mc`` 4
     - queue write, including the row-hit compare against the bank table
   * - ``clk_mc`` 5
     - pick of the activate
   * - ``clk_mc`` 6
     - ``cmd_`` register

The phase before ``clk_mc`` edge 1 is at most one ``clk_mc`` cycle, so the RTL takes at most one ``clk_fab`` and six ``clk_mc`` cycles from the transfer to ``cmd_valid``: 8.5 ns in ``func_hi`` and 16.0 ns in ``func_lo``. A synchronizer that resolves one edge late adds a ``clk_mc`` cycle, which gives the design's bound of one ``clk_fab`` and seven ``clk_mc`` cycles (9.75 ns and 18.5 ns). The requirement allows two ``clk_fab`` and eight ``clk_mc`` cycles (12 ns and 22 ns). Over twenty bench seeds the worst measured latency is 8.466 ns in ``func_hi`` and 15.695 ns in ``func_lo`` (run record Port stage). A new entry to an idle bank is eligible for an activate in the cycle after it is written.

A queue write picks the lowest free slot from a registered free vector, writes the entry state into flops and the request (address, ID, length, QoS) into the payload SRAM at the same index. The same-ID search compares the new ID with every valid entry of its own queue and links the new entry to the youngest older entry with that ID. A link is a valid bit and an index. An entry with a valid link is not eligible for a column command.

FIFOs
-----

Each FIFO holds 32 words in its SRAM behind Gray pointers, which cross in two-stage synchronizers. No fabric port reaches an SRAM pin without a ``clk_fab`` flop between. The macros need 50 ps of hold at every corner, and on a path from a port the hold buffers take the setup that the port budget leaves.

The read and write request FIFOs load the request into a port register at the transfer edge (the register loads on a transfer only) and write the SRAM from it at the next ``clk_fab`` edge, where the Gray write pointer also moves. Until that edge the Gray write pointer still holds the word's address, and the SRAM write address is decoded from it. The controller side therefore never sees a pointer ahead of its word. The write pointer, ``ready`` and the free count still move at the transfer edge, so the port accepts exactly the transfers that it accepted without the register.

An SRAM's read data is valid only in the cycle after its read. The kit's models leave it unknown after a clock edge without a read, and so do the project's models that the bench uses. The request FIFOs and the payload SRAMs are read exactly one cycle before their data is used.

The issue-record and completion FIFOs decide each SRAM read from flops alone, so ``fab_iss_ready`` and ``fab_cpl_ready`` reach no macro pin. The output register drives ``valid`` and the record, and one skid register stands behind it. A word read is taken at the next edge into the output register, or into the skid register if the output register keeps its record. If both hold a record and ``ready`` is low at that edge, the word is dropped and the read pointer steps back, so the same word is read again. No read is made while the skid register is full and a word is on the macro output. The Gray read pointer sent to the write side counts only the words taken into a register, so the slot of a dropped word is not written before it is read again. While records wait in the FIFO and ``ready`` is high, one leaves in every ``clk_fab`` cycle, also right after a stall. Up to two records wait outside the SRAM.

Ordering and the pick
---------------------

The pick chooses one command per cycle, in this order:

1. an urgent refresh or refresh management command of a closed bank;
2. a forced precharge of a bank marked for closing;
3. the oldest ready row-hit column command of the high QoS class, then of the low class;
4. the oldest ready activate;
5. a precharge of an open bank that has no eligible hit and is needed by another row;
6. a postponable refresh or refresh management command of a closed bank.

Within a class, the preferred direction (writes while draining, otherwise reads) goes first, then the other. Between the two queues' activates, a queue that holds a ready bank goes first. A bank with aged misses is held by their queue, or by the queue that did not open it last when both have them. Only aged misses that wait on no same-ID link count here, and an aged entry that waits on a link is no activate candidate until its link clears. A queue that holds a bank therefore activates it only for an entry that can take the row. A row that is closed while its opener, with no link, still waits for its column command (after an urgent refresh or refresh management command) does not count as opened, and the bank goes back to the queue that opened it. When both queues hold a ready bank, the banks of the queue not in turn are withheld from both queues' activate candidates until the queue in turn has issued its activate. Each queue offers its oldest candidate per class from its age matrix, and a final stage arbitrates between the two queues. The winner's one-hot drives an AND-OR field mux into the command register and the timer reloads. The bank timers and the refresh do not decode the command's opcode and bank. The pick gives them one bank vector per command type, decoded from each queue's class winners and taken from the class grants ahead of the issue mux.

An entry is an eligible hit when it is valid, its row-hit bit is set, its link is clear, and its bank does not block column commands. It is ready for a column command when, in addition, its bank's column-ready bit for its direction is set. A hit that waits only for tCCD or tWTR is still eligible and keeps its bank open. The bank's open-row register and ready bits are the bank table's, which change at the pick edge. A bank takes no command at the two pick edges after an activate, precharge or refresh, and its column-ready bit is set only while it is open.

A bank is marked for closing when its refresh or refresh management turns urgent, or when a miss to it that waits on no link has been marked aged (interface, Ordering). While marked, it blocks column commands, but a mark from an aged miss blocks them only after the entry that the row was opened for has issued, or while that entry waits on a same-ID link. The bank table holds that entry (the opener) for each open bank. The marked bank gets the forced precharge as soon as tRAS, tRTP and tWR allow. Without the opener rule, two aged requests to different rows of one bank would reopen and close the bank for ever, the older one's row being activated and closed again before its column command.

An open bank with no eligible hit is precharged under rule 5 when a queued entry misses on it and no hit that waits on a same-ID link is older than that miss. Hits that wait on a link keep their bank open otherwise, so that a single-ID stream of hits rotating over open banks keeps its rows. A bank with no queued entry is left open.

Each activate and each precharge sends its bank, and an activate its row, to every entry over two registered stages before the row-hit bits update. This is safe because tRCD and tRP are at least three cycles, and column eligibility also needs the bank table's column-ready bit, which falls at the precharge edge. An entry written while a broadcast is in flight compares against the bank table, which already holds the state after it.

A new entry links to the youngest older valid entry of its ID. An issuing entry's index clears every link that names it, and is held for one more cycle so that it also clears the link of an entry written at that edge. A queue write never takes the slot freed at the same edge, because free slots come from the registered valid vector. A pop from an ingress FIFO reserves its queue slot, so the request in the map stage is always written at the next edge. Without that reservation a full queue and a rate switch deadlock: no column command may issue during the drain, so the map stage never empties and the re-key never starts. At the pick edge each queue latches the index of its own column winner into its payload SRAM's read address. That index is encoded inside the queue in parallel with the final arbitration. ``cmd_`` and ``tag_`` are loaded one edge later, for every command type, with the column, ID and length from the SRAM.

The issue-record and completion FIFOs are never overrun: the pick issues no column command while either has fewer free words than the commands in flight between the pick and the FIFO write.

Known limits of the pick
------------------------

The pick rules bound a low-class request's wait by ``QOS_AGE`` and an aged miss's wait by ``MISS_AGE``, but not a read's wait while the write queue holds between ``WR_LOW`` and ``WR_HIGH`` requests and writes keep hitting open rows. Under two saturating streams of row hits in ``func_lo`` the testbench saw reads wait over 20 us. Traffic that needs a bound on read latency must keep its writes below the high watermark or use the high QoS class.

Ages are kept in steps of 16 cycles and checked one entry per cycle, so a promotion by ``QOS_AGE`` or an aged mark by ``MISS_AGE`` can come up to ``QUEUE_DEPTH`` cycles after the age is reached. The bounds are given in the interface document, section Ordering. A promotion 44 cycles after ``QOS_AGE`` x 16 has been measured at ``QUEUE_DEPTH`` 48.

Pick timing
-----------

The pick cycle is the critical path at 1.25 ns. The logic room at SS is about 1,030 ps: 1,250 ps less 37.5 ps of uncertainty, about 60 ps of clock to output, 5% OCV on the path (about 60 ps) and about 60 ps of setup. The SRAM address path takes the queue's own encode and the SRAM's 55 ps setup out of that room. All pick inputs are registered: entry state, per-bank, per-group and channel ready bits, and the active timing set, which is loaded at a switch so that no mode-dependent mux lies in the loop.

Timers
------

Timers are down-counters that reload at the pick edge from the active timing set. Each has a registered ready bit, which is computed from the counter's next value, so a reload clears it at the same edge. Per bank: activate (tRP, tRC, tRFCpb), column (tRCD), precharge (tRAS, tRTP, WL + BL + tWR). Per group: column (tCCD_L, WL + BL + tWTR_L) and activate (tRRD_L). Channel: tCCD_S, WL + BL + tWTR_S, tRTW, tRRD_S and the four-activate window tFAW. Refresh and refresh management count as activates for tRRD and tFAW.

Refresh
-------

The refresh unit holds one interval counter, a pointer to the next bank, and per bank a debt of 0 to 8 and an activation count. The interval is the active set's ``REFI`` scaled by the MR4 rule of the interface document, applied when the shadows are loaded. A bank with debt 1 or more has a postponable refresh, and with 7 or more an urgent one. A bank's activation count at ``RAA_IMT`` or more owes a postponable ``RFM``, and at ``RAA_MMT`` an urgent one. An urgent bank takes no activate and no column command.

Rate switch
-----------

A write of ``MODE.TARGET`` that differs from the current mode starts a switch.

1. The controller stops popping the ingress FIFOs and picks no new activate or column command.
2. Once the last picked column command has issued, open banks are precharged within their timers, and in parallel every valid entry is re-keyed on the old clock: its address is read from the payload SRAM, one entry per cycle per queue, and bank and row are rewritten under the new map with the row-hit bit clear. Age and same-ID links are kept.
3. When the re-key and tRP are done, ``MODE`` is issued on the old clock, and the mux select flips. The re-key starts only when the map stage is empty. No command, refresh included, is issued between ``MODE`` and the flip, and refresh is held for the whole switch.
4. Every running bank, group, channel and refresh counter is rescaled to the new clock at the flip: doubled from ``clk_lo`` to ``clk_hi``, halved rounding up the other way. The counters stop while the mux hands over, which only lengthens the waits.
5. The active timing set and map are loaded from the shadows of the new mode, ``MODE.CURRENT`` is written back through its handshake, and popping and picking resume.

From the last precharge to the first command in the new mode the budget is 64 ``clk_lo`` cycles. tRP (8 ``clk_lo`` cycles), the handover (about three cycles of each clock) and the two-cycle pick latency take about 14 ``clk_lo`` cycles. The re-key takes ``QUEUE_DEPTH`` cycles of the old clock and overlaps the precharges, but it can end after the last precharge and then sets the gap, which is up to about ``QUEUE_DEPTH`` cycles of the old clock plus those 14 ``clk_lo`` cycles. The worst measured gaps after a switch from ``clk_lo`` to ``clk_hi`` are 27 ``clk_lo`` cycles at ``QUEUE_DEPTH`` 24 and 51 at 48. With no bank open and ``QUEUE_DEPTH`` at 48, the same switch took up to 62.3 ``clk_lo`` cycles from the acknowledge of the ``MODE.TARGET`` write to the first command in the new mode.

A controller reset that arrives between ``MODE`` and the acknowledge of the ``MODE.CURRENT`` write is held off until that acknowledge, unless ``rst_cfg_n`` is asserted too. Otherwise the mux select would follow the old ``MODE.CURRENT`` back to the old clock while the sequencer and DRAM are already in the new mode.

The interface document allows no ``clk_mc`` pulse shorter than 600 ps during a switch. Simulation and timing analysis each cover part of that limit.

The testbench's clock monitor measures every high and low pulse of ``clk_mc_out`` in every run, the ``rate_switch`` run included, on the RTL and on the routed netlist. Both run with zero delay. They check the handover logic of the mux: the two gates are never open together, a gate passes only whole pulses, and the output pauses at the flip. The pulses seen are exactly the half periods of the source clocks (625 ps of ``clk_hi`` and 1,250 ps of ``clk_lo``).

Timing analysis of the routed design (``make check-clock-pulse``) gives the high and low pulses at the mux output, at ``clk_mc_out`` and at every ``clk_mc`` clock pin, in ``func_hi`` and ``func_lo`` at SS and FF. It adds the cell and wire delays, which in the tree are longer for the falling edge than for the rising one, so the low pulse at the clock pins is shorter than the source's. It sees only the steady modes, with one clock passing the mux and the other gate held closed by case analysis. The sign-off setup and hold checks time each gate's enable against its own clock in its own mode.

Neither covers the moment of the handover with delays, a select synchronizer that goes metastable, the duty cycle and jitter of ``clk_hi`` and ``clk_lo``, which both take as exact square waves, the TT corner, or ``scan_clk`` in test mode. In ``func_hi`` the source clock leaves 25 ps for the distortion of the mux and the tree.

Resets
------

Each raw reset pin is synchronized in the clocks that it resets, and both assertion and release take effect on that clock's edges. ``rst_fab_n`` reaches ``clk_mc`` through its ``clk_fab`` synchronizer, as described below. An asynchronous assertion would reach some flops of a running domain before an edge and others after it: ``tag_valid`` could fall a cycle before ``cmd_valid``, and the fabric could see ``ready`` change inside its setup window. All other flops use the synchronized reset synchronously, so every functional flop can become a scan flop.

No port accepts a transfer while the logic behind it is in reset. For ``rst_mc_n``, the fabric side first closes ``fab_rd_ready`` and ``fab_wr_ready`` from ``clk_fab`` flops, and the controller's internal reset is asserted on a ``clk_mc`` edge after the synchronized acknowledge of that closure. The ingress FIFOs' write sides and the egress FIFOs' read sides are flushed with it. For ``rst_fab_n``, ready falls with the fabric's own synchronized reset, at the second ``clk_fab`` edge after the pin. The controller side takes that synchronized reset through a synchronizer of its own, so it enters the reset only after the ports have closed, and flushes its FIFO sides and queues. Its release is synchronized back into ``clk_fab``, where the FIFO sides stay in reset until it arrives. The ports therefore open only after the controller side has left the reset, and no FIFO side leaves a reset while the other side's pointer from before it can still reach it.

The releases follow in this order. The bench fails a request transfer made at or before the controller side's release.

.. list-table::
   :header-rows: 1

   * - pin rises
     - releases
   * - ``rst_fab_n``
     - fabric side at the second ``clk_fab`` edge, controller side at the second ``clk_mc`` edge after that, ``clk_fab`` FIFO sides at the second ``clk_fab`` edge after that and ``ready`` one edge later
   * - ``rst_mc_n``
     - closure acknowledge at the third ``clk_fab`` edge, controller at the eighth ``clk_mc`` edge after the acknowledge has crossed (so the tenth at the earliest), ``clk_fab`` FIFO sides at the second ``clk_fab`` edge after that and ``ready`` one edge later

The current mode is held in the always-on register file (``MODE.CURRENT``). The controller reset does not reach the clock mux. While the controller is in reset, the mux select register loads the synchronized ``MODE.CURRENT`` whenever the input that it selects is seen open, so the select never moves during a handover. A reset that keeps the mode leaves ``clk_mc`` running without a pause. With ``rst_cfg_n`` asserted too, ``MODE.CURRENT`` returns to ``func_hi`` and the mux moves to ``clk_hi`` only after the controller has entered its reset. The controller then asks the register file for a shadow transfer before its first command. After the controller reset, every bank timer starts at the largest distance of the set other than tRCD and tRP (tRAS, tRC, tRTP, tRFCpb, the activate and column distances and the write turnarounds), every bank owes eight refreshes and its activation count is ``RAA_MMT``, because the DRAM has kept its own state and received neither the refreshes nor the refresh management that were still owed. The largest distance is taken in two registered steps, so the timers start a cycle after the timing set is loaded. The first command is ``PREA``.

The mux and the select register have no reset of their own. At power-on their state is unknown, so with ``rst_mc_n`` and ``rst_cfg_n`` both low the mux select is forced to ``clk_hi`` from a ``clk_cfg`` delay line. It acts 35 to 40 ns after both pins are low, when a running controller is in its reset and any handover that it started has ended, and the select register then loads ``func_hi``. That sets the power-on reset's minimum of 80 ns, which covers the delay, the start of ``clk_mc`` and the controller reset that follows. On silicon any state of the mux starts ``clk_mc`` when both PLLs run, but a four-state simulation needs the forced select.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func_hi`` (main)
     - ``test_mode`` 0, ``scan_en`` 0, mux on ``clk_hi``
     - ``clk_hi``, ``clk_lo``, ``clk_mc`` from ``clk_hi``, ``clk_fab``, ``clk_cfg``
   * - ``func_lo``
     - ``test_mode`` 0, ``scan_en`` 0, mux on ``clk_lo``
     - as above, ``clk_mc`` from ``clk_lo``
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk`` only

``clk_mc`` is created with ``-combinational`` on the mux output in both functional modes, with ``clk_hi`` or ``clk_lo`` as master, so that the tree builder sees one clock there in each mode. Every crossing keeps a bound (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``), those between the two mux inputs included, and no clock groups are set.

The glitch-free mux has three clock-gate cells, an inverter on each gate output and a NAND3 (``u_or``) of the three inverted outputs, which is their OR. The path from a clock pin to the ``clk_mc`` tree is three cells. An OR3 at the output would delay its falling edge about 45 ps more than its rising edge at SS, because its falling output follows the rise of its inner NOR3 through three series PMOS. In the inverter and NAND3 pair the lags of the two edges nearly cancel (run record Clock mux output stage). The ``clk_hi`` and ``clk_lo`` gates are each enabled by a two-stage synchronizer in their own clock that also waits for the other side's enable to fall. The third gate passes ``scan_clk`` when ``test_mode`` is 1, and both functional enables are then held low. The select synchronizers, ``clk_fab`` and ``clk_cfg`` have ordinary test muxes at their roots, outside the ``clk_mc`` path. The mux is placed at the centre of the ``clk_mc`` sinks. ``clk_mc_out`` is taken from the mux output.

The ``clk_mc`` tree serves both functional modes, within 400 ps from the ``clk_hi`` or ``clk_lo`` pin and 80 ps of skew: about 110 ps for the pin route and the three mux cells, and 290 ps for the tree. ``clk_fab`` spans the north band and both pass-through columns, within 350 ps and 80 ps. SRAM clock pins hang on the register trees. Clock gates use the kit's ICG cells with the test enable on ``scan_en``, except the clock mux's three gates, whose test enable is tied low so that test mode alone decides which clock passes.

The trees are built from their roots only: the mux output, the ``clk_fab`` and ``clk_cfg`` test muxes, and the two test muxes of the mux's own synchronizers. The ``clk_hi`` and ``clk_lo`` pins drive the mux cells directly. Before the tree each clock gate is split into clones of at most 32 registers within 20 um, placed among them and driving them without buffers, so that a gate is a sink of the root tree like a register. Its registers are then one gate delay (about 35 ps) after its clock pin, which the tree builder places that much before the ungated registers, and the gate's enable keeps almost the whole cycle. A gate with a subtree of its own would be clocked that subtree's delay before the registers that launch its enable, and the enables of the bank table's open-row registers, which come from the pick, lose that time in the gating check. After the tree each SRAM clock pin gets a tree buffer of its own, fed from the net above the leaf of the nearest register of its clock, so that the macro is clocked with its registers and its 25 fF load stays off their leaf. A clone whose registers arrive more than 6 ps from the median register of its tree then takes the ICG size and threshold voltage that brings them nearest that median. Clock nets keep twice the minimum spacing on M4 to M7, where their long runs lie, and the default spacing on M2 and M3, where they drop to the register pins.

Sizes
-----

The memories are four ``fakeregfile_32x46`` (6.08 x 16.8 um, 102 um2 each) and two ``fakeregfile_64x64`` (8.36 x 28.0 um, 234 um2 each), 877 um2 together. The planned outline is a 2:1 rectangle of about 170 x 85 um (14,450 um2 of core), and 54% of it is 7,800 um2 of cells, taps and macros. That leaves about 6,900 um2 for about 50,000 standard cells, 0.14 um2 on average. The outline is fixed from the synthesized area at RTL freeze, and the floorplan script derives it.

At RTL freeze the scan netlist holds 7,043.7 um2 of standard cells (430.1 um2 of synthesis buffers, which are removed before placement, aside), 876.7 um2 of macros and about 74.2 um2 of tap cells, 7,994.6 um2 in all. At 54% that needs 14,805 um2 of core. A 2:1 core of that area is 172.08 x 86.04 um, which rounds up to 319 rows of 0.27 um and 3,187 sites of 0.054 um: a core of 172.098 x 86.130 um. With a margin of 2.16 um on every side the die is 176.418 x 90.450 um. The floorplan check holds the core to this outline.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - length
     - pitch
   * - north
     - 271 (fabric ports 192, register port 75, clocks and resets 4)
     - 170 um
     - 0.63 um
   * - south
     - 101 (command bus 49, tags 13, clocks, reset and ``clk_mc_out`` 4, scan 35)
     - 170 um
     - 1.7 um
   * - west
     - 282, in the northern half
     - 42 um
     - 0.15 um on M4 and M6
   * - east
     - 282, in the northern half
     - 42 um
     - 0.15 um on M4 and M6

Floorplan
---------

The four FIFOs sit along the north edge beside their fabric pins, the read and write ingress FIFOs west of the middle and the issue and completion FIFOs east. The payload SRAMs sit beside their queues in the middle band, the read queue's in the west and the write queue's in the east. The read queue's SRAM stands below the read ingress FIFO with its pins east, so that its write data from that FIFO and its read data to the queue logic both reach its pin edge. Every SRAM's pins (left edge, M4) face the logic that uses them, with a halo for hold buffers. Pass-through stage 1 sits at the west edge and stage 2 at the east edge, and the bus between them runs on M4 and M6 tracks reserved for it in the northern half. The band is a routing reservation, not a placement region: the controller logic, which is most of the cells, spreads over the whole core below the FIFOs, so that no region is much denser than the average. Signal routing uses M1 to M7.

The power grid has M1 and M2 rails, M5 and M6 straps, a macro grid over the SRAMs, and M7 straps as the block's supply pins, where the SoC grid connects. Static IR drop is at most 3% per rail with that feed. The SoC's own grid above adds its drop, so the block keeps its share within that 3%.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - write clock
     - read clock
     - word
   * - ``u_fifo_rd``, ``u_fifo_wr``
     - ``fakeregfile_32x46``
     - ``clk_fab``
     - ``clk_mc``
     - the fabric request
   * - ``u_fifo_iss``, ``u_fifo_cpl``
     - ``fakeregfile_32x46``
     - ``clk_mc``
     - ``clk_fab``
     - issue record, write completion
   * - ``u_rdq_payload``, ``u_wrq_payload``
     - ``fakeregfile_64x64``
     - ``clk_mc``
     - ``clk_mc``
     - the request (address, ID, length, QoS)

The SRAM views are typical-only, so their timing carries a 10% derate, and figures that rest on them are estimates. For IR, each ``fakeregfile_32x46`` takes 1.5 mW and each ``fakeregfile_64x64`` 2.5 mW at 800 MHz.
