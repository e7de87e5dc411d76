r19: port stage, clock mux output stage, hold and electrical repair after the tree
==================================================================================

r19 is the first run of the next database after release 1.0. It takes every change that r18
could not carry without a new layout:

- the fabric port register and the egress FIFOs that read a word again (run record Port stage),
  which take every port off the SRAM pins,
- the clock mux's output stage of three inverters and a NAND3 (run record Clock mux output
  stage),
- the tree stage's hold work: a 10 ps margin, SRAM clock pins on tree buffers of their own,
  gate clones trimmed toward the median register, and shift judged in the view that times the
  registers behind clock gates (run record Hold cells),
- electrical repair once more after the gate clones are made (``flow/cts_pre.tcl``), since the
  clones share their gate's enable net,
- the corrected ``place_near`` for the pass-through's stage 2 flops and the global route stage's
  timing on the router's parasitics with the fitted resistance (run records Pass-through band and
  Estimate correlation).

The run was made in the build area ``r19`` with the flow of commit 5c4e2d8 (``make final
AREA=r19``). The tree stage ran on the inputs of commit 5c4e2d8, and a later commit changed only
a comment in ``flow/shift_view.tcl``, so the stage was stamped again without running.

Placement and the tree
----------------------

The floorplan sits at 55.3% on the frozen outline and passes the floorplan check, and the placed
design at 61.1%. The check's new rule, every pass-through flop within 10 um of its edge, passes
on the first placement made with the corrected ``place_near``. Setup repair at placement starts
from -247.1 ps and meets timing (+0.1 ps) on the fitted estimate.

The tree stage took 3,672 s. The repair after the tree ends at -21.1 ps with 22 failing
endpoints and inserts 2,006 hold buffers (r18: 5,575), and the chains add 3,105 and 479 buffers
in two rounds. Three pins stay under their mode's target, none under 0. On the fitted estimate
(``make stage-timing AREA=r19 TIMING_STAGE=4_cts``):

.. code-block:: text

   4_cts func_hi setup_wns_ps -21.7 setup_tns_ps -251.6 hold_wns_ps 9.3
   4_cts func_lo setup_wns_ps 19.4 setup_tns_ps 0.0 hold_wns_ps 9.3
   4_cts shift setup_wns_ps 613.3 setup_tns_ps 0.0 hold_wns_ps -14.0

The shift miss is ``clk_mc_out``'s output hold against the mean register arrival of scan_clk,
which the chains leave alone, since a delay there would move the forwarded clock in the
functional modes. Sign-off read it at -4.9 ps on r18.

``make estimate-slew`` counts the input pins over the 320 ps slew limit on the placement estimate
after the tree. The repair after cloning takes them from 437 on r18 (worst 1.2 ns at the
pass-through's east gate enables) to 5 (worst 498.3 ps at ``u_cfg_root.u_mux/B1``).

.. list-table::
   :header-rows: 1

   * - after the tree
     - r18
     - r19
   * - instances
     - 66,221
     - 65,097
   * - utilization (floorplan check)
     - 65.8%
     - 65.9%
   * - hold buffers of the repair
     - 5,575
     - 2,006
   * - input pins over the slew limit (estimate)
     - 437
     - 5
   * - ``clk_mc`` insertion and skew at SS, ``func_hi`` (estimate, corrected report)
     - 312.8, 69.6 ps
     - 326.6, 59.6 ps
   * - ``clk_mc`` shortest pulse at the clock pins, SS, ``func_hi`` (estimate)
     - not measured at this stage
     - high 596.3, low 599.7 ps

The hold cells fell by 3,569 against r18, but the port stage's area and the 313 gate clones
(r18: 259) took the room back, so the utilization after the tree stays at 65.9%, above the
floorplan check's 62%.

Clock insertion and pulse
-------------------------

``scripts/clock_tree_report.tcl`` and ``scripts/clock_pulse_report.tcl`` were run on the tree
database with the placement estimate (``CHECK_SPEF=placement``). The tree report first read a
``clk_mc`` insertion of 441.1 ps at SS in ``func_hi``, against the specification's 400 ps. The
timer's latency report adds the 114.6 ps from the ``clk_hi`` pin to the mux output to register
arrivals that already hold it, so the report is now taken from the register arrivals (run record
Clock insertion). Corrected, the latest register is 326.6 ps after the pin at SS in ``func_hi``
(r18's tree: 312.8 ps) and 329.8 ps in ``func_lo``. The mux's new output stage costs 24 ps of it
at SS: the inverter adds 14.2 ps, and the NAND3x1's rising output takes 38.7 ps against the
OR3x4's 31.4 ps, with a slower edge into the root buffers.

The mux output's pulses now pass, with 610.0 ps high and 621.0 ps low at SS (r18 routed and
extracted: 573.3 ps low), but the tree's own distortion of up to 12.1 ps leaves the shortest
high pulse at the clock pins at 596.3 ps and the shortest low pulse at 599.7 ps. ``func_lo`` and
the fast corner pass. The trial tree_t1 on r19's placement puts the mux cells and the gate trim
on SLVT and reads 602.7 and 599.3 ps there, with the low pulse short at leaves six tree buffers
below the mux.

Global routing
--------------

Global routing met every edge with 724,961 um of wire (r18: 748,395 um) and 45.3% of the
resources used (r18: 47.0%), in 583 s. On the router's parasitics with the fitted resistance
(``make stage-timing AREA=r19 TIMING_STAGE=5_1_grt``), which read r18 at -102.9 ps against
-112.7 ps extracted:

.. code-block:: text

   5_1_grt func_hi setup_wns_ps -34.5 setup_tns_ps -1050.6 hold_wns_ps -13.3
   5_1_grt func_lo setup_wns_ps 26.5 setup_tns_ps 0.0 hold_wns_ps -17.5
   5_1_grt shift setup_wns_ps 691.3 setup_tns_ps 0.0 hold_wns_ps -17.5

The worst ``func_hi`` path runs from ``u_bank_timers.last_bank[3]`` to
``u_bank_timers.rd_ok[9]``. ``func_lo`` now has 26.5 ps of setup where r18's routed design missed
by 11.9 ps at the write FIFO's SRAM. With no overflow and setup within 35 ps on the reading that
correlated within 30 ps on r15 and r18, r19 went on to detailed routing at 14 threads.

Routed
------

Detailed routing ended with no violation after 2 h 21 min at 14 threads (r18: 4 h 16 min),
with 593,062 um of wire (r18: 614,696 um), and the fill, final report and GDS followed
(``make final AREA=r19``). The violations after each iteration began at 38,339, 11,600 and
10,917 (r18: 40,557, 13,270, 12,903), and a few tens stayed for seven iterations of about
14 minutes each before the last went.

The sign-off command's timing check ran on the routed database of the build area with its own
output (``signoff run signoff/yerres_sched.toml -D area=r19 --only timing --out
build/r19/signoff_timing``); its other checks were not run. Against r18 at release 1.0:

.. list-table::
   :header-rows: 1

   * - extracted, sign-off
     - r18
     - r19
   * - setup ``func_hi`` at SS
     - -112.7 ps, 615 endpoints, TNS -27.9 ns
     - -69.1 ps, 492 endpoints, TNS -12.2 ns
   * - setup ``func_lo`` at SS
     - -11.9 ps, 2 endpoints
     - met
   * - hold, functional modes at FF
     - met
     - -6.0 ps, 9 endpoints (``u_fifo_rd``'s write stage into its SRAM data pins)
   * - hold ``shift`` at FF, TT
     - -58.9 ps (425 endpoints), -54.6 ps
     - -16.0 ps (28 endpoints, ``scan_in[2]`` into ``u_refresh.load_refi``), -8.4 ps
   * - output hold ``shift`` at FF
     - -14.3 ps at ``cfg_rdata``
     - -11.8 ps at ``clk_mc_out`` only
   * - pins over the slew limit at SS
     - 581, worst 1.109 ns
     - 17, worst 396.2 ps at ``_76324_/A``; load met
   * - clocks check (clock slew and the rest)
     - open, 86.4 ps at 8 register clock pins at TT
     - passes

The worst ``func_hi`` path is the one that global routing read at -34.5 ps, from
``u_bank_timers.last_bank[3]`` to ``u_bank_timers.rd_ok[9]``, so the corrected router's reading
was 34.6 ps optimistic on it. On the flow's extraction the own clock scripts read ``clk_mc``
insertion of 309.7 and 313.7 ps and skew of 64.1 and 63.1 ps at SS in ``func_hi`` and
``func_lo``, all within the limits, and the shortest ``func_hi`` pulses at the SS clock pins
of 596.5 ps high and 598.7 ps low (mux output 609.7 and 622.6 ps), which fail by up to 3.5 ps.
The floorplan check reads 65.9% and fails, as after the tree. Logs are in ``build/r19/checks``.

Gate-level runs
---------------

The scan flush, the four-state reset simulation and its run on the surviving mutant passed on
the netlist written from r19's global route database (``make scan-flush reset-xcheck
reset-xcheck-mutant AREA=r19 NETLIST=build/gate/5_1_grt.v``), which carries the port stage and
the new mux output stage:

.. code-block:: text

   scan-flush: PASS 16 chains of 498 to 499 flops, 594 shift cycles, 96 bits compared per chain, 36 s
   reset-xcheck: PASS 13 outputs known, checked 120.0 to 2000.0 ns, 1504 clk_mc_out, 1880 clk_fab and 376 clk_cfg edges, 1881 samples, 35 s
   reset-xcheck-mutant: PASS the four-state run fails on the mutant

r20: tree_t1 to global routing
------------------------------

The trial tree_t1 (run record Clock insertion) put the mux cells and the gate trim on SLVT on
r19's placement. Its areas were copied to ``build/r20``, stamped through the tree stage, and
globally routed with the flow of commit 02c286a (``make grt AREA=r20``, 748 s). The router met
every edge with 739,846 um of wire. On the router's corrected parasitics:

.. code-block:: text

   5_1_grt func_hi setup_wns_ps -106.2 setup_tns_ps -27588.4 hold_wns_ps -7.2
   5_1_grt func_lo setup_wns_ps 24.2 setup_tns_ps 0.0 hold_wns_ps -12.3
   5_1_grt shift setup_wns_ps 699.0 setup_tns_ps 0.0 hold_wns_ps -39.5

Both trees read -21.7 ps in ``func_hi`` on the placement estimate, yet r20 reads 71.7 ps worse
than r19 at global route. Its worst path runs from ``u_refresh.ref_urgent[1]`` through the pick
into ``u_refresh.g_bank[8].activations[0]``, with 122.8 ps in a ``BUFx2`` behind a detour and
110.4 ps in an ``OR5x2``, and the clocks of both ends differ by about 10 ps, so the loss is in
the data path's wires and not in the tree. The placement estimate does not see such detours
(run record Estimate correlation), and one global route is not enough to tell the tree
change's part from the router's scatter. r20 was not routed.

Full sign-off
-------------

With the tree stage of the main branch set back to r19's (commit dd439e6), every stage key of
the main branch matches r19's database through the final stage. The whole sign-off command then
ran on it (``signoff run signoff/yerres_sched.toml -D area=r19 -D variant=base --out
build/r19/signoff -j 6``, 1,422 s for the longest group). It ended in ``SIGNOFF FAIL``: 25 checks
passed, slack and electrical are open on the pending list, and two failed:

- crossings, 14 of 17: since the port stage, the read Gray pointer of the two FIFOs that pop
  without show-ahead also addresses the reads, and synthesis names its flops
  ``rd_address_gray``, so the pointer crossing's entry matched nothing for ``u_fifo_rd`` and
  ``u_fifo_wr``. With the entry naming those flops, the crossings check alone passed 17 of 17
  (``--only crossings --out build/r19/signoff_crossings``).
- record, 11 of 18: the recorded figures are release 1.0's (r18). The differences are the new
  database's: setup -69.1 against -112.7 ps, hold -16.0 against -58.9 ps, 54,896 synthesized
  cells against 53,469 (the port stage), 593,060 against 614,700 um of wire, 51,579 timed
  endpoints, two more excepted endpoints and a rate-switch gap of 20 ``clk_lo`` cycles against
  19.

Passed: lock, placement, size, structure, grid, design, equiv, lvs, coverage, parasitics,
bench, rtl, corners, macros, power, routing, drc, ir, gatesim, mutants (the two known survivors
in the clock mux's test-mode logic), constrained, clocks, exceptions, sdc and goals. Slack and
electrical read as the timing check alone had read them (table above).

The own checks ran on the same database (``make -k -j2 own-checks AREA=r19``, logs copied to
``build/r19/checks_full``):

.. code-block:: text

   check_cells: PASS SLVT share 15.9%, limit 25.0%
   check_floorplan: FAIL utilization 65.9% after placement, above 62%
   check_floorplan: FAIL u_fifo_iss.u_sram.u_macro faces west, but its logic centres at x 123.7 um
   clock_tree_report: func_hi slow extracted clk_mc insertion 309.7 ps (limit 400) ... skew 64.1 ps (limit 80): pass
   clock_tree_report: func_lo slow extracted clk_mc insertion 313.7 ps (limit 400) ... skew 63.1 ps (limit 80): pass
   clock_pulse_report: func_hi slow 6916 clock pins, shortest high 596.5 ps at u_wrq.row[73]$_DFFE_PP_/CLK, shortest low 598.7 ps ... (limit 600): FAIL
   clock_pulse_report: func_hi fast, func_lo slow, func_lo fast: PASS
   command_window_report: func_hi slow, func_hi fast, func_lo slow, func_lo fast: PASS
   scan-flush: PASS 16 chains of 498 to 499 flops, 594 shift cycles, 96 bits compared per chain, 37 s
   reset-xcheck: PASS 13 outputs known, checked 120.0 to 2000.0 ns, 1504 clk_mc_out, 1880 clk_fab and 376 clk_cfg edges
   reset-xcheck-mutant: PASS the four-state run fails on the mutant
   bench-targets: PASS
   check-views: PASS

After the sign-off configuration named the FIFO pointer flops as synthesis names them, the
record was renewed from r19 (``make signoff-run SIGNOFF_FLAGS=--record``, ``SIGNOFF OPEN`` with 26
checks passed), and commit e486801 became release 1.1. From a fresh clone of it one ``make
signoff`` kept every stage and ended the same way, with the record check passing 18 of 18 and the
own checks as above (runs/r19_release.txt).

Forwarded clock in ``shift``
----------------------------

The shift constraints strobed ``clk_mc_out`` as a tester output at the scan budget, so the
forwarded copy of scan_clk was timed as data against scan_clk's mean register arrival. Its one
path runs down the tree to a leaf buffer and the port buffer (199.3 ps at FF) and is compared
with the median register's clock (201.2 ps) and 10 ps of hold uncertainty, so it misses by the
tree's skew between that leaf and the median register, a relation that no receiver uses. The
sign-off command's timing reference says a forwarded clock is a generated clock on its output
port. A trial in the shift constraints defines ``clk_mc_out`` so, as the functional modes do,
leaves it out of the tester's outputs, and leaves it out of the project's shift port budgets.
Sign-off's timing check on r19 with it (``--only timing --out build/r19/signoff_sdc_trial``)
passes the three ``output_hold/shift`` items (49 of 54 slack items against 46) and changes no
other figure. The constraint checks with it (``--only sdc,constrained,clocks,exceptions --out
build/r19/signoff_sdc_trial2``) pass as before: sdc 33 of 33, constrained 26 of 26, clocks 27 of
27 and exceptions 3 of 3. The constraints are an input of every stage from scan insertion on, so the change
waits for the next database; it is not on the main branch.

Not run or not met
------------------

- Setup misses by 69.1 ps in ``func_hi`` at SS, functional hold by 6.0 ps and ``shift`` hold
  by 16.0 ps at FF, ``clk_mc_out``'s output hold in ``shift`` by 11.8 ps, and 17 pins exceed
  the slew limit.
- The shortest ``clk_mc`` pulse at the SS clock pins misses by up to 3.5 ps.
- Utilization is 65.9% against the floorplan check's 62%, and the issue FIFO's SRAM logic still
  centres behind its pin edge.
- The ECO stage's result on r19 fails its own check by 0.1 ps (run record ECO stage, Run on
  r19). Only sign-off's timing check has run on the eco variant, and with r21's shift
  constraint.
