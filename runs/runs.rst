Runs
====

Each row is one run of the flow that decided something. Up to r10, setup figures are at the
slow corner with ideal clocks and placement parasitics, before any timing repair, and hold is
at the fast corner before the clock tree. From r11 they are taken after the tree with
propagated clocks, on placement parasitics until a run is routed. Overflow is the density overflow at which global
placement stopped, or the global router's overflow where the row says so. DRC counts come with routing. Runs r01 to r03 used a stand-in netlist
with the real ports and macros while the RTL was written.

The releases, the course of the runs from r19 to r26, the RTL freeze and the open items with
their past attempts are in `Run history <history.rst>`__.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - stage reached
     - setup WNS, TNS ``func_hi`` (ps)
     - setup WNS ``func_lo`` (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
     - record
   * - r01
     - stand-in
     - power grid, killed
     -
     -
     -
     -
     -
     -
     -
     - r01_pdn_memory.rst
   * - r02
     - stand-in
     - synthesis, constraints read
     - -1,550 (reset to ``cfg_ack``)
     -
     -
     -
     -
     -
     -
     - r02_reset_outputs.rst
   * - r03
     - stand-in
     - placement
     - +141.2, 0
     -
     - -41.4
     - 0.10
     -
     - 5,594
     -
     -
   * - r04
     - RTL
     - synthesis
     -
     -
     -
     -
     -
     - 7,662
     - 57,352
     - r04_first_synthesis.rst
   * - r05
     - RTL
     - placement
     - -275.8, -136,862
     - -94.9
     - -41.2
     - 0.10
     -
     - 8,724
     - 59,629
     - r05_first_placement.rst
   * - r06
     - RTL
     - placement, CI checks, early sign-off
     -
     -
     -
     - 0.10
     -
     -
     -
     - r06_ci_and_early.rst
   * - r07
     - RTL
     - floorplan check on a damaged copy, failed
     -
     -
     -
     -
     -
     -
     -
     - r07_check_floorplan_fails.rst
   * - r08
     - RTL
     - global routing trial, stopped
     -
     -
     -
     -
     -
     -
     -
     - r08_band_trial.rst
   * - r09
     - RTL
     - placement, CI checks, early sign-off
     - -261.1, -102,522
     - +101.6
     - -41.4
     - 0.10
     -
     - 9,151
     - 63,246
     -
   * - r10
     - RTL, ``QUEUE_DEPTH`` 24
     - placement with setup repair, CI checks, early sign-off
     - -4.7, -20.6
     - +102.2
     - -41.3
     - 0.10
     -
     - 7,767
     - 55,196
     - r10_queue_depth.rst
   * - r11
     - RTL, ``QUEUE_DEPTH`` 24
     - clock tree, repair stopped
     - -163.1 (gate enable), -18,767
     -
     - -305
     -
     -
     -
     -
     - r11_first_tree.rst
   * - r12
     - RTL at freeze (edee70a)
     - clock tree with repair, global route
     - -40.7, -261
     - -0.5
     - -53.5
     - 0 (global route)
     -
     -
     -
     - r12_tree_and_repair.rst
   * - r13
     - RTL at freeze, gate clones within 20 um
     - clock tree with repair, global route
     - -27.9, -101
     - +31.0
     - -59.4
     - 0 (global route)
     -
     -
     - 61,766
     - r13_gate_clusters.rst
   * - r14
     - RTL at freeze, hold chains in every mode, lighter M2 and M3
     - detailed route, stopped after pass 8
     - -27.4 (repair's own figure)
     - not measured
     - 0 or better at every input, every mode (placement parasitics)
     - 0 (global route)
     - 2,927, stalled at the payload SRAMs' pins
     -
     - about 65,000
     - r14_first_route.rst
   * - r15
     - RTL at freeze, SRAMs on the M4 tracks, mux gates off ``scan_en`` in scan insertion
     - GDS and ``make signoff``
     - -3.7, -41 (placement, ideal clocks); -20.9 after the tree (repair's own figure); -428.2, -222,700 extracted (sign-off)
     - +97.5 (placement)
     - -81.2 in ``shift`` at FF, extracted; functional modes met
     - 0 (global route, after layer reductions of 0.40, 0.30, 0.15)
     - 0
     - 8,658 routed
     - 65,222 routed
     - r15_sram_tracks.rst
   * - r16
     - r15's RTL, wire estimate fitted to r15's extraction, port buffers, ``test_mode`` repaired
     - global route, not routed
     - -65.6, -16,739 (placement, after repair); -149.3, -35,817 after the tree (fitted estimate)
     - -90.6 after the tree
     - -6.6 in ``shift`` after the tree
     - 0 (global route, 16 rounds)
     -
     - after the tree: 67.5% utilization
     - 71,453 after the tree
     - r16_fitted_wires.rst
   * - r17
     - pick-depth RTL, open-row and read-queue fields without clock gates; core 0.27 um too large
     - global route, not routed
     - +0.3 (placement, after repair); -48.2, -4,046 after the tree (fitted estimate)
     - +11.2 after the tree
     - -7.4 in ``shift`` after the tree
     - 0 (global route, 16 rounds)
     -
     - 7,762 synthesized; 65.5% after the tree
     - 68,653 after the tree
     - r17_pick_depth.rst
   * - r18
     - r17 on the outline fixed at freeze
     - routed, filled, full sign-off (release 1.0, ``SIGNOFF OPEN``)
     - -112.7, -27,890 (extracted, sign-off); -35.7, -841 after the tree (fitted estimate)
     - -11.9 (extracted, sign-off)
     - -58.9 in ``shift`` at FF (extracted); -5.2 after the tree (estimate)
     - 0 (global route, 16 rounds)
     - 0 (detailed route, 4 h 16 min at 14 threads); DRC passes
     - 8,804 placed; 65.8% routed
     - 66,221 routed
     - r17_pick_depth.rst, r18_release.txt
   * - hold_t3
     - r18's placement; SRAM clock pins on tree buffers of their own, gate clones trimmed to the median register, hold margin 10 ps after the tree in every mode, chains at clock gate enables (hold_t1 and hold_t2 on the way)
     - global route, not routed
     - -19.7, -464 after the tree (fitted estimate)
     - +21.1 after the tree
     - +8.5 functional, +9.5 in ``shift`` after the tree
     - 0 (global route, 10 rounds)
     -
     - after the tree: 63.3% utilization
     - 63,578 after the tree
     - hold_cells.rst
   * - hold_t5
     - hold_t3 with the chains judging ``shift`` as sign-off times it (shift view), 20 ps between clock roots and at ports in ``shift`` (hold_t4, with 20 ps at every shift input, on the way)
     - tree only, not routed
     - -19.7, -464 after the tree (fitted estimate)
     - +30.2 after the tree
     - +8.5 functional, -6.7 in ``shift`` at ``clk_mc_out`` (no chain there), +8.5 elsewhere after the tree
     -
     -
     - after the tree: 64.0% utilization
     - 64,885 after the tree
     - hold_cells.rst
   * - r19
     - port stage, clock mux output stage of inverters and a NAND3, hold_t5's tree stage, electrical repair after the gate clones, corrected ``place_near``
     - routed, filled, GDS; full sign-off, release 1.1 (``SIGNOFF OPEN``)
     - -69.1, -12,230 (extracted, sign-off); -34.5, -1,051 at global route (router's parasitics, fitted resistance)
     - met (extracted, sign-off); +26.5 at global route
     - -16.0 in ``shift`` at FF, -6.0 functional at FF (extracted, sign-off)
     - 0 (global route)
     - 0 (detailed route, 2 h 21 min at 14 threads)
     - 55.3% floorplan, 61.1% placed, 65.9% routed
     - 65,097 after the tree
     - r19.rst
   * - eco on r15
     - r15's routed design, timing ECO (``make eco``, route and check by hand)
     - routed, filled, GDS
     - -305.7, -135,784 (extracted, from -428.2, -222,743)
     - +15.3 (from +15.6)
     - +10.0 in ``shift`` at FF (from -20.0; sign-off's shift misses behind clock gates not seen)
     -
     - 0 after the second route attempt
     -
     - 92 chain, 17 repair buffers added
     - eco_stage.rst
   * - eco on r18
     - r18's routed design (release 1.0), ``make eco`` at 6 threads
     - routed, filled, GDS
     - -93.0, -24,068 (extracted, from -112.7, -27,891)
     - +4.9 (from -11.4)
     - +9.6 in ``func_hi`` at FF, +10.9 in ``shift`` at FF (from +6.6 and +1.2; sign-off's shift misses behind clock gates not seen)
     -
     - 0 after 27 iterations, first attempt
     -
     - 215 electrical and hold, 5 setup, 14 chain buffers added
     - eco_stage.rst
   * - eco on r19
     - r19's routed design, ``make eco`` at 6 threads in ``build/flow``
     - routed, filled, GDS; the stage's check fails (``clk_mc_out`` shift output hold 0.1 ps worse)
     - -53.6, -1,690 (extracted, from -69.1, -12,227)
     - +45.9 (from +45.3)
     - +8.8 functional at FF (from -6.0), every register input in ``shift`` at 8.8 or more; ``clk_mc_out`` output hold -18.0 (from -17.9)
     -
     - 0 after the second route attempt (DRT-1231 in the first)
     -
     - 45 electrical, 73 hold, 286 chain buffers added, 10 cells resized
     - eco_stage.rst
   * - tree_t1
     - r19's placement; the clock mux's NAND3 and inverters on SLVT and dont_touch, the gate trim on SLVT gates only
     - tree only, not routed
     - -21.7, -252 after the tree (fitted estimate)
     - +22.6 after the tree
     - +9.3 functional, -13.8 in ``shift`` at ``clk_mc_out`` after the tree
     -
     -
     - after the tree: 65.8% utilization
     - 64,865 after the tree
     - clock_insertion.rst
   * - r20
     - tree_t1's tree on r19's placement, globally routed
     - global route, not routed
     - -106.2, -27,588 at global route (router's parasitics, fitted resistance)
     - +24.2 at global route
     - -12.3 functional, -39.5 in ``shift`` at global route (fast corner)
     - 0 (global route)
     -
     - 65.8% after the tree
     - 64,865 after the tree
     - r19.rst
   * - r21
     - r19 with ``clk_mc_out`` as a generated clock in ``shift``
     - routed, filled, GDS, the layout equal to r19's; full sign-off (``SIGNOFF OPEN``, 27 checks pass); ECO started
     - -69.1, -12,230 (extracted, sign-off), as r19
     - met, as r19
     - -16.0 in ``shift`` at FF, -6.0 functional at FF; no ``clk_mc_out`` output hold check
     - 0 (global route)
     - 0 (detailed route, 2 h 12 min at 14 threads)
     - 55.3% floorplan, 61.1% placed, 65.9% after the tree
     - 65,097 after the tree, the same instances as r19
     - r21.rst
   * - eco on r21
     - r21's routed design, ``make eco AREA=r21`` at 6 threads
     - routed, filled, GDS; the stage's check passes; the layout equal to r19's eco variant
     - -53.6, -1,690 (extracted, from -69.1, -12,227)
     - +45.9
     - +8.8 functional at FF (from -6.0)
     -
     - 0 after the second route attempt (DRT-1231 in the first)
     -
     - as the eco variant of r19
     - eco_stage.rst
   * - r22
     - r21's routed design; ECO with touched nets that keep their cells on their extraction
     - routed, filled, GDS; the stage's check passes; full sign-off (slack and electrical open)
     - -37.2, -738 (extracted; the passes read -39.5)
     - +45.9
     - met in every mode at every corner (sign-off, least +5.1)
     -
     - 0 after the second route attempt
     -
     - 45 electrical, 73 hold, 288 chain buffers added
     - eco_stage.rst
   * - r23
     - as r22, setup steps without pin swaps after the first dropped one
     - routed, filled, GDS; the stage's check passes
     - -0.5, -0.5 (extracted; the passes read -0.3)
     - +45.9
     - +8.8 functional at FF (stage's check)
     -
     - 0 after the second route attempt
     -
     - 206, 35 and 2 more cells resized
     - eco_stage.rst
   * - r24
     - as r23, up to ten setup steps ending at the margin
     - routed, filled, GDS; the stage's check passes; the flow's database on the former build machine
     - +0.6, 0 (extracted; the passes read +5.0)
     - +45.9
     - +8.9 functional at FF (stage's check)
     -
     - 0 after the second route attempt
     - 66.3% routed (own outline check)
     - 65,928, of them 6 macros, fillers and taps left out
     - eco_stage.rst
   * - r25
     - r24's flow (commit cabe8f7) built from an empty build area on a new build machine
     - routed, ECO, filled, GDS; the stage's check passes; release 1.2
     - +0.6, 0 (extracted; the passes read +5.0); the base variant -69.1, -12,227
     - +45.9
     - +8.9 functional at FF (stage's check)
     - 0 at global routing
     - 0 after the ECO's second route attempt
     - 66.3% routed (own outline check)
     - 65,928, of them 6 macros, fillers and taps left out
     - eco_stage.rst, r25_release.txt
   * - r26
     - the flow of commit 8519e91 (the ECO with the slew pass and the DRT-1231 net unrouted ahead of its route) built from an empty build area on a new build machine
     - routed, ECO, filled, GDS; the stage's check passes; full sign-off (``SIGNOFF FAIL``: slack, and the electrical pending row with nothing left to hold)
     - -4.9, -6.8 (extracted, sign-off; the passes read +5.0); the base variant -69.1, -12,227
     - +45.9
     - +9.0 functional at FF (stage's check)
     - 0 at global routing
     - 0 after the ECO's first route attempt
     - 66.3% routed (own outline check)
     - 65,929
     - eco_stage.rst, r26_eco.txt
   * - r26 trim
     - r26's eco variant with 13 logic cells on the worst paths swapped to SLVT (``make trim``, commit e562750), no wire changed
     - extracted, GDS; the stage's check passes; the sign-off command ends in ``SIGNOFF PASS``, but ``make signoff`` fails on the outline and clock pulse checks, so release 1.3 is not signed off
     - +5.6, 0 (extracted, sign-off)
     - +48.1 (sign-off)
     - +9.0 functional at FF, +5.2 in ``shift`` at FF (sign-off)
     - as r26
     - as r26
     - 66.3% routed (own outline check)
     - 65,929, of them 10,597 SLVT
     - eco_stage.rst, r26_release.txt
   * - r27
     - r26's flow with the issued-command FIFO's SRAM turned to face east (withdrawn after its review)
     - global route; detailed routing stopped
     - -130.1, -40,603 at global route (router's parasitics); r19 to r26 read -34.5, -1,051
     - +6.1 at global route
     - -10.9 at global route, before the ECO
     - 0 at global routing
     -
     - 61.0% placed, 65.9% after the tree (own outline check, ``make area-causes``)
     - 67,474 after the tree
     - r27.rst
   * - t2
     - r27's floorplan with the placer's timing-driven repairs kept virtual (``GPL_KEEP_OVERFLOW = 0``)
     - placement
     -
     -
     -
     -
     -
     - 64.0% placed, against r27's 61.0%
     - 59,871 placed
     - r27.rst
   * - r28
     - r26's floorplan with the issued-command FIFO's SRAM moved 6.9 um east, pins west (commit 368b02e)
     - detailed routing and final (routed base variant); ECO not run, the floorplan check fails its placement
     - -45.3, -1,541.5 routed, before the ECO (flow's extraction); -34.4, -1,141.2 at global route
     - +38.9 routed, before the ECO
     - -5.3 at FF routed, before the ECO
     - 0 at global routing
     - 0 after 17 passes
     - 61.0% placed, 65.9% after the tree, 65.8% routed (own outline check, ``make area-causes``)
     -
     - r27.rst, r28.rst
   * - t4
     - r28's placement, every clk_mc gate ``ICGx5_SL`` and the mux output stage on SLVT at the tree stage
     - global route
     - -66.0, -1,401.0 at global route (router's parasitics)
     -
     - -9.6 at global route
     - 0 at global routing
     -
     -
     -
     - r28.rst
   * - t5
     - ``t4`` with the clk_mc tree's buffers on ``BUFx12f_SL``
     - global route
     - -153.2, -12,730.4 at global route (router's parasitics); -30.1 after the tree stage's repair (estimate)
     -
     - -33.3 at global route
     - 0 at global routing
     -
     -
     -
     - r28.rst
   * - r29
     - the repaired RTL (commit 62d251c) on r28's floorplan, from an empty build; global route with critical nets first (commit of run record r29)
     - detailed routing and final (routed base variant); ECO not run, the floorplan check fails its placement
     - -44.9, -522.5 routed, before the ECO (flow's extraction); -7.2, -25.8 at global route; -183.1 on the first global route
     - +74.5 routed, before the ECO
     - +6.3 at FF routed, before the ECO
     - 0 at global routing
     - 0 after 22 passes
     -
     - 55,276 synthesized
     - r29.rst
   * - t6
     - r29's tree with ``-critical_nets_percentage 10`` and resistance-aware global routing
     - global route
     - -7.2, -25.8 at global route (router's parasitics)
     -
     - +2.6 at global route
     - 0 at global routing
     -
     -
     -
     - r29.rst
   * - r30
     - r29 with the read queue's payload SRAM under the read-request FIFO (commit 0246b9c)
     - sign-off (trim variant): ``SIGNOFF PASS``, own checks check-outline and check-clock-pulse fail
     - +6.2, 0 in sign-off after the trim; +4.0, 0 after the ECO; -7.2, -29.9 routed before it (sign-off command and ECO reading); +2.9, 0 at global route; -41.2 after the placement repair
     - +36.0 in sign-off
     - +2.2 at FF in sign-off; -4.6 before the ECO
     - 0 at global routing
     - 0 after 14 passes
     -
     - 55,276 synthesized
     - r30.rst
   * - r31
     - r30's trim variant with the first logic ECO to the RTL of commit 3cfa380 (commit 5bccc43)
     - logic ECO routed; the stage's timing check fails, 295 slew misses
     - -238.6, -14326.0 routed (flow's extraction)
     - +28.6
     - +2.2 at FF
     -
     - 0 after 14 passes
     -
     - 239 patch cells, 109 removed
     - r31.rst
   * - r32
     - r31 with the patch reading flop outputs through buffers and replacing the old drivers in place (commit b6969bb)
     - logic ECO routed; the stage's timing check fails, 48 slew misses
     - -153.7, -3558.4 routed (flow's extraction)
     - +28.6
     - +2.2 at FF
     -
     - 0 after 9 passes
     -
     - 336 patch cells, 96 replaced
     - r32.rst
   * - r33
     - r32 with pins taken off their nets before the incremental global route and the pick's decode spread by buffers (commit f95f579)
     - logic ECO routed; the stage's timing check fails, 20 slew misses
     - -100.2, -1089.7 routed (flow's extraction)
     - +28.5
     - +2.2 at FF
     -
     - 0 after 14 passes
     -
     - 381 patch cells, 96 replaced
     - r33.rst
   * - r34
     - r33 with aged read through a tap of its own and far next-state nets tapped with a BUFx8 (commit 12762c5)
     - logic ECO routed; the stage's timing check fails, no slew miss
     - -30.9, -259.4 routed (flow's extraction)
     - +28.5
     - +2.2 at FF
     -
     - 0 after 9 passes
     -
     - 429 patch cells, 96 replaced
     - r34.rst
   * - r35
     - r34's patch with the trim on the patch variant and one net routed again (commit 56ffecf, RTL of commit 3cfa380)
     - sign-off (logic variant): ``SIGNOFF PASS``, own checks check-outline and check-clock-pulse fail
     - +5.8, 0 in sign-off; +5.8 in the stage's check; -30.9, -259.4 on the patch variant before the trim (flow's extraction)
     - +35.9 in sign-off
     - +2.2 at FF in sign-off
     -
     - 0 after 9 passes (patch) and 6 passes (reroute)
     - 8,886.4
     - 55,259 synthesized, 429 patch cells, 83 swapped to SLVT
     - r35.rst
   * - r36
     - r35 with four ``clk_mc`` root cells changed in place and their eight nets routed again (commit 7c64a9c, RTL of commit 3cfa380)
     - sign-off (pulse variant): ``SIGNOFF PASS``, own check check-outline fails; ``clk_mc`` pulse 601.5 ps high, 601.3 ps low
     - +5.9, 0 in sign-off; +5.9 in the stage's check
     - +35.9 in sign-off
     - +2.2 at FF in sign-off
     -
     - 0 after 4 passes
     - 8,886.4
     - 4 cells changed
     - r36.rst

``runs/route.png`` is the routed pulse variant of r36 and ``runs/place.png`` the placement of r15, at the frozen RTL (r12 to r14 had the payload SRAMs 1.89 um higher). r10 is recorded in its own file. r09 was the last at ``QUEUE_DEPTH`` 32. Its synthesis gave 61,187 cells and
8,981 um2, and the core at 54% is 185.4 x 92.9 um. After placement the utilization is 58.7%,
SLVT cells are 12.9% of the instances, and the 8.4 um density bins average 55% with a peak of
77%. The scan chains hold 575 or 576 flops each, with four lockup latches. The project's
checks pass. Early sign-off passes lock, placement, constraints and exceptions, and fails
``sdc`` in ``shift`` only, where the limits give no budget for the functional ports that
the mode times against ``scan_clk``. The worst ``func_hi`` path runs from
``u_refresh.ref_urgent[9]`` to ``u_refresh.rfm_due[1]`` (1,450 ps against 1,176 ps). In
``shift`` the worst setup path is ``clk_mc_out`` (-1,965 ps), the unbuffered ``clk_mc`` net
of 8,100 sinks taken as data before the clock tree.

Two run records study the routed r15 and the global route of r18 rather than make a run of
their own. Estimate correlation finds why the flow's timing read r15 far better than its
extraction, and makes the global router's reading follow the extraction within 15 ps on the
worst paths. Its global-route trials ran in ``build/band_g1``, a copy of r18's stages.
Pass-through band measures the tracks of the bus and finds 120 stage 2 flops beside the wrong
edge in r15 and r18.
