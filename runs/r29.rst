r29: the repaired RTL laid out from a fresh build
=================================================

r29 is the flow of commit 368b02e (r28's floorplan, the issued-command SRAM moved east with its
pins west) on the RTL of commit 62d251c, which repairs the clock mux and the controller reset, the
rate switch request across a controller reset, the activate order for aged misses, the transfer
busy bit and the bank timers' start after a controller reset. Nothing of r28's routed database was
kept, so r29 starts from synthesis in an empty ``build/flow``. The flow files are unchanged, so its
figures compare with r28's stage by stage.

Logic depth of the repairs
--------------------------

The first start of r29 used the bank timers' new start value as one maximum of thirteen terms
ahead of its register. Its placement repair began at -349.1 ps and ended at -92.8 ps with 875
failing endpoints (r28's placement met timing), and the run was stopped in the tree stage. The
logic depth of the synthesized netlist (``make logic-timing``, ``func_hi`` at SS, ideal clocks,
no wires) then showed which change cost the slack. Each row is the RTL of commit 4ae077f with
the named files replaced, synthesized by the flow's synthesis step:

.. code-block:: text

   RTL                                                       wns_ps   endpoints under 500 ps
   4ae077f                                                   +274.5   2329
   mux, reset, switch request and register file only        +284.4   2281
   pick only (registered queue flags)                        +256.9   2213
   bank timers only, one-step start maximum                   +46.1   3593
   bank timers only, start maximum in two registered steps   +263.4   2369
   all changes, pick with registered queue flags             +206.3   2610
   62d251c (pick with ready holds, two-step start)           +235.1   2509

The one-step maximum was not itself the worst path. Its worst paths ran from the SRAMs and the
refresh urgency into the queues' ready bits and the bank timers, which the mapper left about
230 ps slower. The start value is now taken in two registered steps, and the timers start one
cycle after the timing set is loaded, which the bench's reset tests accept. The pick change that
was kept (commit 62d251c) decides between the queues from ready holds, which come from registers
through a few gates. A variant that decided from flags registered from the holds alone read
29 ps worse, within the mapper's spread, and failed the ``refresh`` run's idle refresh count on
two of eight seeds (204 and 207 REFPB against 200 +/- 3), so it was not taken.

Stages
------

.. code-block:: text

   r29  stage synth: done in 186 s (55,276 cells)
   r29  stage place: done in 705 s
   r29  stage cts: done in 3028 s
   r29  stage grt: done in 592 s (first reading)
   t6   do-5_1_grt: 717 s (critical nets first, resistance-aware)

Setup repair at placement starts from -171.7 ps and meets timing (+0.1 ps) with 109 buffers
inserted and 1,169 cells resized.

The tree stage's setup repair starts from -40.6 ps and ends at -41.2 ps on the estimate with
295 failing endpoints (r28: -27.3 ps with 54), after 2,120 hold buffers.

Global routing
--------------

The first global route had no overflow (M2 at 68.1%, M4 at 63.7%), but read far worse than r28
on the same floorplan:

.. code-block:: text

   r28  grt: router's parasitics setup_wns_ps -34.4 setup_tns_ps -1141.2 hold_wns_ps -8.6
   r29  grt: router's parasitics setup_wns_ps -183.1 setup_tns_ps -45260.6 hold_wns_ps -15.0

The 400 worst paths end in the bank timers (338 of the 757 failing endpoints), the refresh and
both queues. They share a few long nets, and those nets' guides run far outside their pins. The
worst path, from ``u_refresh.rfm_urgent[14]`` to ``u_rdq.high_ready[4]``, meets timing by 4.3 ps on
the tree stage's estimate, where the net of ``place13836`` (``BUFx6f``, five loads from x 20.5 to
78 um, all within y 7 to 13 um) has 15.9 fF of wire. After global routing it has 39 fF and 99.3 ps
of wire delay, because its guides reach y 74 um (264 um of guides). Three more nets on the worst
paths detour the same way (``_015483_``, pins at y 34 to 38 um, guides from y 1 um; ``net12569``,
pins at y 19 to 41 um, guides to y 86 um). The router met every edge by detouring wires around
busy gcells, and it treated the nets of the worst paths like any other.

Trial ``t6`` ran the global route again on r29's tree database with the worst 10% of nets by
slack preferred in the congestion rounds (``-critical_nets_percentage 10``) and resistance-aware
routing (``ENABLE_RESISTANCE_AWARE``), both given on the command line:

.. code-block:: text

   t6   grt: router's parasitics setup_wns_ps -7.2 setup_tns_ps -25.8 hold_wns_ps 2.6

with no overflow (M2 at 66.4%, M4 at 61.7%). ``flow/grt_pre.tcl`` now sets both, so only the global
route's key changes. ``t6``'s outputs were copied into ``build/flow`` and the stage's key written
for them by running the stage with its tool command replaced by ``true``, as r28 did, and
detailed routing started from them. A global route of the same tree in ``build/t7`` with the
committed ``flow/grt_pre.tcl`` and no command-line settings wrote a database identical to ``t6``'s
(same SHA-256) with the same reading.

Detailed routing
----------------

Detailed routing started on 14 threads and ended clean after 22 passes in 7,459 s, and the fill,
extraction and GDS took 187 s:

.. code-block:: text

   r29  43744 15792 14676 2875 993 419 276 245 178 113 99 82 54 50 50 46 29 29 4 3 3 0
   r28  40544 12591 11449 1807 837 478 348 301 192 173 131 63 25 1 1 1 0

A short OpenSTA session outside the flow (not kept) read the routed netlist with the flow's
extraction (``6_final.spef``), one corner's Liberty at a time and the mode's SDC:

.. code-block:: text

   base: func_hi SS setup_wns -44.9 setup_tns -522.5 hold_wns 31.5
   base: func_lo SS setup_wns 74.5 setup_tns 0.0 hold_wns 38.1
   base: func_hi FF setup_wns 304.0 setup_tns 0.0 hold_wns 6.3
   r28 base: func_hi SS -45.3, TNS -1,541.5; hold at FF -5.3

The worst endpoints are the read queue's ready bits (``u_rdq.high_ready[20]`` -44.9 ps). The same
kind of session on r30 read its margins better than the ECO and the sign-off command did (run
record r30), so these figures are an estimate. ``runs/route.png`` was this base variant until r30. The ECO, the trim and
sign-off have not run on r29.

Not run or not checked
----------------------

- ``make ci`` as a whole was not run on these commits. Its function part (``make ci-function``)
  passed at commit 6857623: lock, design, bench, coverage (99.58% lines, 98.31% branches) and
  mutants (28 of 30, 20 of 20 in control logic). The placement part and the early sign-off were
  not run beside the detailed routing.
- ``reset-xcheck`` and its mutant ran on the synthesized netlist of the repaired RTL, not on a
  routed one.
- The clock pulse, clock tree and command window checks have not run on r29.

Floorplan check
---------------

The CI run of commit 614e34b placed the flow without its setup repair and stopped in the
floorplan check, and ``make check-floorplan`` on r29's own placement gave the same failure:

.. code-block:: text

   check_floorplan: u_rdq_payload.u_macro faces east, middle at x 44.2 um, logic on its pins at x 43.3 um
   check_floorplan: FAIL u_rdq_payload.u_macro faces east, but its logic centres at x 43.3 um

A short probe session (not kept) took the check's measure for each group of the SRAM's pins. The
macro spans x 40.0 to 48.4 um with its pins on the east edge:

.. code-block:: text

   rdata_out   45 nets  x 58.8 um
   wdata_in    42 nets  x 28.1 um
   raddr_in     6 nets  x 39.3 um
   waddr_in     5 nets  x 28.3 um

The write data comes from the read-request FIFO in the north-west and is placed west of the macro,
so 42 nets reach the pin edge around the macro's 28 um height, while the read data goes east.
The repaired RTL only moved the balance across the middle, and neither orientation at this place
faces both. r29 was not carried to the ECO, and r30 moves the SRAM (run record r30).
