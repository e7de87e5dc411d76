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
fresh clone. The clock tree, routing and sign-off of r15 follow in this record once they
have run.
