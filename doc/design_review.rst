Design review
=============

The plan was reviewed twice before design work, from the requirements and the plan alone. Each finding below is a case that failed on the plan as first written. The fix is in the specification, and the last column names the test or run that covers it. Rows 20 and 21 are changes made after RTL freeze. Their reviews, from the requirements and the specification, found the further cases given in the rows, which failed on the changes as first written and are fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Bank 2 is open on R2. ID 1 sends X to (bank 2, R1), then Y to (bank 2, R2). Y hits but is linked behind X, and X needs a precharge that the rule "only banks with no queued hits" never gives. ID 1 deadlocks.
     - high
     - The idle-bank precharge counts only eligible hits, and a linked hit keeps its bank open only when no older entry needs another row of it.
     - bench ``+test=directed`` (same-ID conflict, also with the row opened by another ID); pick pipeline model
   * - 2
     - A stream of hits keeps bank 3 busy while its refresh turns urgent. The refresh passes its postponement limit and a miss to another row of bank 3 starves.
     - high
     - A bank is marked for closing when its refresh or refresh management is urgent, or when a miss to it passes the age limit. It then takes no new column command and is precharged as soon as its timers allow.
     - bench ``+test=directed`` (hot-row stream); DRAM protocol checker's refresh bound in every run
   * - 3
     - A and B of one ID arrive back to back to an open row. A is picked in the cycle in which B is written and links to A's slot. C reuses A's slot and links to B, and B and C wait on each other.
     - high
     - Links carry a valid bit cleared by the issuing entry's index, which is held one more cycle to clear the link of an entry written at that edge.
     - pick pipeline model; bench ``+test=directed`` (back-to-back same-ID requests with slot reuse)
   * - 4
     - Bank 4 is precharged at the edge at which entry E (bank 4, row R) is written and compared against the old open row. E keeps a stale hit bit.
     - high
     - Precharges use the same two-stage broadcast as activates and clear hit bits. An entry written during a broadcast compares against the bank table, which already holds the state after it.
     - pick pipeline model; bench ``+test=directed`` (insert in the precharge cycle); DRAM protocol checker (column command to a closed bank)
   * - 5
     - The payload SRAM is read on a clock edge (218 ps, 240 with derate), so ``cmd_`` cannot load at the pick edge. Loading it and the timers one edge later lets two column commands to one bank group go out back to back.
     - high
     - Timers, ready bits and the open row reload at the pick edge. Each queue latches its own winner's index into its SRAM read address at that edge, and ``cmd_`` and ``tag_`` load one edge later for every command. The idle latency is rebudgeted to one ``clk_fab`` plus seven ``clk_mc`` cycles.
     - bench ``+test=latency`` in both modes; placed slow-corner timing of the pick path (r10)
   * - 6
     - In ``func_lo`` each FIFO gives up one word per 2.5 ns, so a long burst fills it after about 53 fabric cycles. One request per fabric cycle cannot be sustained.
     - medium
     - The requirement is read as port acceptance of a 32-request burst into an empty block, and the sustained bound is stated in the interface document.
     - bench ``+test=burst`` (``ingress_per_kcycle``) in both modes
   * - 7
     - In ``func_lo``, with PLL A relocking, ``rst_mc_n`` pulses alone. The mux resets to ``clk_hi``, which has no edges, and ``clk_mc`` stops.
     - high
     - ``MODE.CURRENT`` is held in the always-on register file. The controller reset does not reach the mux. During that reset the mux select loads ``MODE.CURRENT`` once the selected input is open, and the shadows of that mode are reloaded before the first command.
     - bench ``+test=reset_mc`` (``func_lo`` with ``clk_hi`` stopped)
   * - 8
     - A write issues at cycle N and ``rst_mc_n`` pulses for 3 ns. Timers restart at zero and the precharge goes out inside write recovery.
     - high
     - After the controller reset every bank timer starts at the largest distance of the set other than tRCD and tRP, tRC and tRTP included.
     - bench ``+test=reset_mc`` with the protocol checker keeping its timing across the reset
   * - 9
     - The GPU sends a beat with two credits and ``rst_fab_n`` alone empties stage 1. The credit never returns, and after two such resets the GPU hangs.
     - medium
     - ``rst_fab_n`` is the whole fabric domain's reset, shared with the GPU and the system cache, whose credit counters restart with it. The pass-through's valid and credit flops reset with it.
     - bench ``+test=reset_fab`` (pass-through restarts empty and consistent)
   * - 10
     - A per-bank refresh of 56 ``clk_lo`` counts is running at a switch to ``clk_hi``. It expires after 70 ns, inside tRFCpb.
     - high
     - At the mux flip every running counter is doubled (to ``clk_hi``) or halved rounding up (to ``clk_lo``).
     - bench ``+test=rate_switch`` with the protocol checker timing every command in nanoseconds
   * - 11
     - Pin, root test mux, clock gate, OR and a second test mux, then a tree from the south edge to the north FIFOs: 445 to 555 ps of ``clk_mc`` insertion against 400.
     - high
     - The mux is three clock gates whose inverted outputs meet in a NAND3, with ``scan_clk`` as the third input, placed at the centre of the ``clk_mc`` sinks.
     - the floorplan check holds the mux within 10 um of the centre of its sinks (3.1 um at r10); the insertion delay is measured once the tree is built
   * - 12
     - At 54% with the controller logic confined to the middle and south, the south reaches 85 to 90% local utilization.
     - high
     - The pass-through band is a routing reservation on M4 and M6, not a placement region, and the controller logic spreads over the whole core below the FIFOs.
     - placement density map and the floorplan check at the first placement
   * - 13
     - A switch from ``func_hi`` to ``func_lo`` with 48 entries re-keyed after the precharges takes 64 of 64 ``clk_lo`` cycles.
     - medium
     - The re-key runs on the old clock in parallel with the precharges, tRP and the handover. It can end after the last precharge, and the gap is then up to about ``QUEUE_DEPTH`` cycles of the old clock plus 14 ``clk_lo`` cycles, within the 64 at 24 and at 48 entries.
     - bench ``+test=rate_switch`` (worst gap printed)
   * - 14
     - Reads P (bank 0, row A) and M (bank 0, row B) have both passed the age limit. P's row is opened, M's age marks the bank, the bank is closed before P's column command, and P's row is opened again, for ever.
     - high
     - The mark from an aged miss blocks column commands only after the entry that the row was opened for has issued, unless that entry waits on a same-ID link.
     - pick pipeline model; bench ``+test=directed`` (two aged requests to one bank)
   * - 15
     - One read stream with a single ID rotates over 16 open banks. Spare cycles precharge banks whose hits wait on links, and the column rate falls well below one per two cycles.
     - medium
     - Hits that wait on a link keep their bank open, except when an older entry needs another row of that bank.
     - bench ``+test=directed`` (single-ID stream over 16 banks)
   * - 16
     - The reset synchronizers assert asynchronously. ``rst_mc_n`` falls just before the edge that loads a write, so ``tag_valid`` and ``cmd_valid`` split, and ``fab_rd_ready`` falls inside the fabric's setup window.
     - high
     - Assertion and release are synchronized in each receiving clock. The fabric side closes ready from a ``clk_fab`` flop first, then the controller's reset asserts on a ``clk_mc`` edge.
     - bench ``+test=reset_mc`` and ``+test=reset_fab``; the crossings check on the final netlist, once it exists
   * - 17
     - Bank 3 has postponed refreshes and its activation count is near the management threshold. ``rst_mc_n`` alone resets both counts, and the DRAM sees almost twice each limit.
     - high
     - After the controller reset every bank owes eight refreshes and its activation count starts at ``RAA_MMT``, and both are served before the bank's next activate.
     - bench ``+test=reset_mc`` and ``+test=directed`` (reset with counts near their limits)
   * - 18
     - A controller reset arrives after ``MODE`` has gone to the sequencer but before ``MODE.CURRENT`` is written. The mux returns to the old clock and the controller restarts in the old mode.
     - high
     - From ``MODE`` until the register file acknowledges the write of ``MODE.CURRENT``, the controller's reset is held off, unless ``rst_cfg_n`` is asserted too.
     - bench ``+test=reset_mc`` (reset during a rate switch)
   * - 19
     - ``cmd_`` and ``tag_`` change on ``clk_mc``, which exists only inside the block. A sequencer on its own mux samples a ``clk_lo`` command twice, or misses a ``clk_hi`` one, around a switch.
     - high
     - ``clk_mc`` is brought out as ``clk_mc_out`` beside the bus as the sequencer's capture clock, and ``cmd_`` and ``tag_`` are constrained against ``clk_mc``.
     - bench ``+test=rate_switch`` (the bench samples the bus on ``clk_mc_out``); the ``func_hi`` and ``func_lo`` output timing
   * - 20
     - r18 misses setup by 35.7 ps after the tree from ``fab_wr_addr`` into the write FIFO's SRAM. The request goes from the port to the macro pins with no flop between, the macro needs 50 ps of hold at every corner, and the hold chains of up to 18 buffers take the setup that the 450 ps input delay leaves. ``fab_iss_ready`` and ``fab_cpl_ready`` reach the egress SRAMs' read enables in the same way. The review of the change found three more cases. (F3) Records A to D wait in an egress FIFO and ``ready`` is low from edge 1. At edge 2 the output and skid registers are full and no read is made, so the kit's SRAM model turns C on the macro output into an unknown word, which is delivered at edge 4 in place of C. The FIFO had relied on a held macro output before the change too. (Reset) After ``rst_fab_n`` the fabric side leaves the reset before the controller side, and the ports accept transfers while the FIFOs' read logic is still in reset. (F1, F2) The idle latency was quoted as the worst of the twelve phases that one seed samples, and one ``clk_fab`` plus seven ``clk_mc`` was called the budget, which is the specification's bound on the design.
     - medium (F3); breach of a requirement (reset); low (F1, F2); the r18 case itself was not rated
     - The request FIFOs write their SRAM from a ``clk_fab`` port register, loaded on the transfer, one edge after it and move the Gray pointer at that edge. The egress FIFOs decide each SRAM read from flops and take every word read into the output register or the skid register at the next edge. When both are full and ``ready`` is low, the word is dropped and read again, and the Gray pointer sent to the write side counts only the words taken into a register. The SRAM models leave the read data unknown after an edge without a read, as the kit's do. ``ready`` falls with the fabric's synchronized reset, the controller side takes that reset from ``clk_fab``, and the ``clk_fab`` FIFO sides stay in reset until the controller side's release has come back. The specification gives the RTL's worst latency (one ``clk_fab`` plus six ``clk_mc`` cycles), the design's bound (one plus seven) and the requirement's budget (two plus eight) apart.
     - ``make logic-timing`` (no port meets an SRAM pin); bench ``+test=random`` and ``+test=directed`` (fail on the previous FIFO with the models as changed; ``directed`` also requires the records that waited through a stall to leave in consecutive cycles); bench ``+test=reset_fab`` (transfer while the controller side is in reset, ready at the third ``clk_fab`` edge, both failing on the previous RTL); bench ``+test=latency`` over seeds 1 to 20; run record Port stage
   * - 21
     - The floorplan check failed r26 on the issued-command FIFO's SRAM (``u_fifo_iss``), whose pins face west while the cells on its pins centred at x 123.6 um, and the SRAM was turned to face east. The review of the turn found three cases. (M1) The macro spans x 118.3 to 124.3 um, so 123.6 um lies inside it, and the ``fab_iss_record`` ports it feeds lie at x 106.4 to 115.0 um, west of it. Turned east, the read data leaves the east edge and crosses back over the macro. (M2) Each ``wmask`` bit has its own tie cell, which placement puts against the pins on whichever side they face, so that ties decide up to 31% of the vote of a 32x46 SRAM and about 45% of a 64x64 one. (M3) With the floorplan rule that every macro faces the core's middle dropped, ``u_fifo_cpl`` turned east, away from its ports at x 139.4 to 148.4 um, passes the floorplan check and is caught only after placement.
     - medium (M1, M2, M3)
     - The turn is withdrawn, and the SRAM keeps its west-facing pins and moves 6.9 um east (its east edge from 0.71 to 0.75 of the core), so that its ports and the write data from the south both lie west of its middle. The check counts each signal net once at the centre of its cells, leaves out clock pins and tie cells, and at the floorplan requires every macro to face the data ports within four cells of its pins (the payload SRAMs have none and are judged after placement).
     - ``make check-floorplan`` on r27's floorplan (fails on the turned SRAM, ports at x 107.5 um), on r26's placement (fails, logic at x 123.6 um against a middle at 121.3 um) and on the moved SRAM's floorplan and placement (``build/t3``, passes, logic at x 122.2 um against 128.2 um); the placed rule on a copy of r27's placement with the SRAM turned back in place (fails); run record r27
