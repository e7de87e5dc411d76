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

Detailed routing started from that database.
