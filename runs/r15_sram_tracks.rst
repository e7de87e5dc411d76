r15: SRAMs on the M4 tracks
===========================

r15 runs from scan insertion with the flow of commit e727f58, which answers r14: every
SRAM's bottom edge on a 2.16 um grid from the die origin, so that its pins lie
on the M4 tracks, and scan insertion leaving the clock mux's three gates off ``scan_en``.
The payload SRAMs moved from 17.010 to 15.120 um; the FIFO SRAMs stayed at 71.280 um.

.. code-block:: text

   scan: 7788 flops replaced by scan flops, 30 synchronizer flops kept, 116 clock gates enabled by scan_en
   check_floorplan: build/flow/results/asap7/yerres_sched/base/2_floorplan.odb meets the floorplan and scan targets
   check_floorplan: placed utilization 58.0%, core 172.10 x 86.13 um
   3_place func_hi setup_wns_ps -3.7 setup_tns_ps -40.6 hold_wns_ps -41.3
   3_place func_lo setup_wns_ps 97.5 setup_tns_ps 0.0 hold_wns_ps -41.3

The placement has 53,905 cells, 2,402 taps and 11.3% SLVT cells, with 8.6 um density bins
at 53.4% on average and 72.5% at the peak. CI placed the same design byte for byte from a
fresh clone.

The tree and its repair took 4,607 s. Setup after repair is 4.6 ps better than r14's, with
16 failing endpoints, again at the open-row gate enables:

.. code-block:: text

   final | 0 | 528 | 40 | 3 | 39 | +0.1% | -20.868 | -5797.3 | -120.8 | 16 | _95502_/ENA
   [INFO RSZ-0032] Inserted 6414 hold buffers.
   cts_hold: round 1, 3491 buffers in front of 1439 pins, 12 pins short of room
   cts_hold: round 2, 6 buffers in front of 6 pins, 0 pins short of room
   cts_hold: after the chains, 5 pins under 20.0 ps in some mode, 0 of them under 0
   stage cts: done in 4607 s

Global routing with the layer reductions of r14 (0.45 on M2, 0.35 on M3, 0.2 above) did not
converge. After 30 rounds of rip-up it took the spacing rule off two clock nets and started
again twice, and stopped after 48 minutes with 38 overflows:

.. code-block:: text

   M2              264454        183807           69.50%             1 /  0 /  8
   M4              404270        290636           71.89%             1 /  0 / 15
   M6              296926        165964           55.89%             1 /  0 / 13
   Total          2087871       1158174           55.47%             3 /  2 / 38
   [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 11%
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion reports put most of the overflow on horizontal edges at x 7.4 to 8.6 um,
y 53 to 89 um, where the pass-through inputs enter on M4 every third track and meet their
flops and hold chains. Each edge was over by one or two tracks. A first trial added region
reductions there, which the router applies on top of the layer reduction, so capacity fell
and the first rounds were far worse; it was stopped. With 0.40 on M2, 0.30 on M3 and 0.15
above, global routing met every edge after 12 rounds, in 681 s for the whole step:

.. code-block:: text

   M2              288992        196655           68.05%             0 /  0 /  0
   M4              446508        279164           62.52%             0 /  0 /  0
   Total          2243995       1075152           47.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 757552 um

Detailed routing from that database ended clean after 20 passes in 11,569 s. With every
SRAM pin on its track, the count fell below r14's from the fourth pass on. The last
violations sat beside the west pass-through pins (x 7.2 to 7.9 um, y 74 to 79 um) and under
the read-queue payload SRAM (x 38 to 46 um, y 7 to 10 um), and the stubborn-tile passes
cleared them. Antenna checks found no violation.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 to 13
     - 14 to 18
     - 19
   * - r14
     - 42,486
     - 14,711
     - 13,843
     - 4,616
     - 3,413
     - 3,133
     - 3,063
     - 2,972
     - 2,927 at pass 8, then stopped
     -
     -
   * - r15
     - 44,969
     - 14,951
     - 13,720
     - 2,767
     - 1,014
     - 492
     - 247
     - 101
     - 72 to 20
     - 6 to 3
     - 0

Fill, the final report and the GDS took 299 s. ``make signoff`` then ran the sign-off
command on the routed database (31 minutes at six jobs) and every own check:

.. code-block:: text

   SIGNOFF FAIL yerres_sched (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func_hi/SS: -0.42821 ns (at least 0), u_refresh.ref_urgent[5]$_SDFF_PP0_/QN to _95502_/ENA; 1160 of 16457 endpoints miss, by 222.7 ns in all
   fail hold/shift/FF: -0.081157 ns (at least 0), u_register_file.mode_write_ack_toggle$_SDFFE_PP0P_/QN to u_rate_switch.u_ack_sync.g_stage[0].u_flop/D; 442 of 16461 endpoints miss
   fail slew/func_hi/SS: 1351 pins over; worst scan_out_gate_15/B 1.824 ns (at most 0.32)
   fail slew/func_hi/TT: 62.918 ps (at most 60), u_fifo_wr.wr_pointer[1]$_SDFFE_PP0P_/CLK; 1 of 7822 pins over
   ir pass 2.8087 % (at most 3), 19.7 mV at u_fifo_rd.u_sram.u_macro (22.372, 79.824)
   power pass 55.82 mW on the run test=workload, mode func_hi, corner TT
   check_floorplan: FAIL utilization 64.8% after placement, above 62%
   clock_tree_report: func_hi slow extracted clk_mc insertion 362.7 ps (limit 400), earliest register 282.1 ps, skew 80.6 ps (limit 80)
   scan-flush: PASS 16 chains of 486 to 487 flops, 582 shift cycles, 96 bits compared per chain, 47 s
   reset-xcheck: PASS 13 outputs known, checked 120.0 to 2000.0 ns, 1504 clk_mc_out, 1880 clk_fab and 376 clk_cfg edges

The electrical, clocks and slack misses were not yet on the pending list when that run
started, so it ended in FAIL. With them listed, a second ``make signoff`` at commit a184482
judged the same database with the same figures, and its record check compared them with
``runs/signoff.csv``, which the first run had written:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN yerres_sched (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The setup miss is a wire-model miss. On the routed database, OpenROAD with the platform's
placement estimate reads -21.8 ps for ``func_hi`` (what the flow repaired against), and with
the flow's own extracted SPEF it reads -428.2 ps, the sign-off figure. Along the worst path
the last net into ``_95502_/ENA`` takes 61.7 ps with a 191 ps slew estimated and 122.7 ps with
a 369 ps slew extracted, and the arrival at its driver is 1,325 ps against 1,651 ps. Over every
25th signal net of the routed database, the extracted wire capacitance is 1.42 times the
estimate in total and 1.23 times at the median (``scripts/wire_load_probe.tcl`` once with
the SPEF and once with the estimate, compared by ``scripts/wire_load_compare.py``):

.. code-block:: text

   wire_load_compare: 1196 nets, extracted over estimated wire capacitance 1.42 in total, median 1.23

Every timing-driven step of r15 therefore optimized wires that are slower once routed. The
slew misses come from the same gap, plus the ``test_mode`` net, which the flow never buffered
because the functional constraints hold it at 0.

.. list-table::
   :header-rows: 1

   * - figure
     - r15, flow estimate
     - r15, extracted (sign-off)
   * - setup WNS ``func_hi`` at SS
     - -21.8 ps (final database), -20.9 ps (tree)
     - -428.2 ps, 1,160 endpoints
   * - hold WNS
     - 0 or better at every input, every mode
     - -81.2 ps at FF in ``shift``; functional modes met
   * - ``clk_mc`` skew ``func_hi``, slow
     - 65.0 ps (r13, placement parasitics)
     - 80.6 ps
   * - instances
     - 53,905 placed
     - 65,222 routed, 64.8% utilization

Not run on r15: the ECO stage and the hand-off views. The next run needs layer resistance and
capacitance for the placement estimate fitted to r15's extraction, a buffer tree on
``test_mode`` and the scan enable, and room for the growth from placement to routing.
