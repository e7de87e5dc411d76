r30: the read queue's payload SRAM under the read-request FIFO
===============================================================

r30 is r29 (the RTL of commit 62d251c, the global route of commit 7d5b116) with one floorplan
change: ``u_rdq_payload.u_macro`` stands at 0.10 of the core width instead of 0.22, below the
read-request FIFO, with its pins east as before (commit 0246b9c). The floorplan check had failed
r29's placement on that SRAM (run record r29). Synthesis was kept from r29, and every stage from
the floorplan on ran again in ``build/flow``.

Placement
---------

``make check-floorplan`` on r30's placement, and on the placement of ``make ci-place`` (without the
setup repair), passes:

.. code-block:: text

   check_floorplan: u_rdq_payload.u_macro faces east, middle at x 23.5 um, logic on its pins at x 37.6 um
   check_floorplan: u_wrq_payload.u_macro faces west, middle at x 132.2 um, logic on its pins at x 99.9 um
   check_floorplan: placed utilization 61.0%, core 172.10 x 86.13 um
   check_floorplan: build/flow/results/asap7/yerres_sched/base/3_place.odb meets the floorplan and scan targets

The setup repair at placement started from -160.7 ps (r29: -171.7 ps) and ended at -41.2 ps with
93 failing endpoints, where r29's met timing (+0.1 ps). The placement report reads:

.. code-block:: text

   3_place func_hi setup_wns_ps -46.5 setup_tns_ps -3243.1 hold_wns_ps -12.7
   3_place func_lo setup_wns_ps 52.7 setup_tns_ps 0.0 hold_wns_ps -12.7

The worst paths start at the write queue's payload SRAM and end in its ready bits
(``u_wrq_payload.u_macro/rdata_out[4]`` to ``u_wrq.high_ready[6]``, 239.8 ps in the SRAM and a chain
of 26 cells). That SRAM did not move. Its path crosses from its pins at x 128 um to the queue
logic near x 100 um, as in r29, whose worst paths ended in the other queue.

Clock tree
----------

The tree stage took 1,994 s (r29: 3,028 s). Its setup repair ended at -35.8 ps on the estimate
with 147 failing endpoints (r29: -41.2 ps with 295), after 1,996 hold buffers (r29: 2,120). The
hold chains left 4 pins under their mode's 10 ps target and none under 0:

.. code-block:: text

   final |  6 |  529 |  26 |  4 | 130 | +0.0% | -35.833 | -5465.2 | -1899.3 | 147 | u_wrq.high_ready\[15\]$_SDFF_PP0_/D
   cts_hold: after the chains, 4 pins under their mode's target in some mode, 0 of them under 0

Global routing
--------------

The global route of the committed ``flow/grt_pre.tcl`` took 592 s and has no overflow (M2 at
65.8%, M4 at 59.7%, M6 at 58.0%). On the router's parasitics it meets setup and hold:

.. code-block:: text

   r29  grt: router's parasitics setup_wns_ps -7.2 setup_tns_ps -25.8 hold_wns_ps 2.6
   r30  grt: router's parasitics setup_wns_ps 2.9 setup_tns_ps 0.0 hold_wns_ps 0.5

Detailed routing started from it on 14 threads.

Detailed routing
----------------

Detailed routing on 14 threads ended clean after 14 passes in 6,023 s (r29: 22 passes, 7,459 s),
and the fill, extraction and GDS took 234 s. Violations after each pass:

.. code-block:: text

   r30  41254 13857 13185 2155 827 359 198 106 58 31 19 18 18 0
   r29  43744 15792 14676 2875 993 419 276 245 178 113 99 82 54 50 50 46 29 29 4 3 3 0

A short OpenSTA session outside the flow (not kept), as in r29, read the routed netlist with the
flow's extraction, one corner's Liberty at a time and the mode's SDC:

.. code-block:: text

   base: func_hi SS setup_wns 9.8 setup_tns 0.0 hold_wns 29.7
   base: func_lo SS setup_wns 68.8 setup_tns 0.0 hold_wns 38.2
   base: func_hi FF setup_wns 302.8 setup_tns 0.0 hold_wns 1.9
   r29 base: func_hi SS -44.9, TNS -522.5; hold at FF +6.3

That session read the platform's Liberty and the mode's SDC, without the flow's settings for
wires and propagated clocks that the ECO's probe adds. The ECO's own reading and the sign-off
command both read the base variant's hold at FF as -4.6 ps, and setup in ``func_hi``
at SS as -7.2 ps (below), so the session's figures overstate the base variant's margins and were
not used for any decision. The worst
``func_hi`` endpoints at SS are the bank timers' activate flags and the refresh's activation
counts (``u_bank_timers.act_ok[15]`` +9.8 ps, ``u_refresh.g_bank[7].activations[4]`` +12.2 ps).

Sign-off of the base variant
----------------------------

The sign-off command ran on the base variant beside the ECO (``-D variant=base``, its own output
folder, 4 jobs), to find what the ECO must mend. It failed four checks:

.. code-block:: text

   FAIL  crossings    14 of 17 items passed
         fail unlisted/func_hi: 1 crossings with no [[crossing]] entry: u_register_file.switch_request (clk_cfg) to u_rate_switch.u_request_sync.g_stage[0].u_flop (clk_hi)
   FAIL  electrical   10 of 19 items passed
         fail slew/func_hi/SS: 98 pins over; worst _100084__clone_1/SE 0.688 ns (at most 0.32)
   FAIL  slack        50 of 54 items passed
         fail setup/func_hi/SS: -0.007219 ns (at least 0), u_refresh.ref_urgent[7]$_SDFF_PP0_/QN to u_bank_timers.act_ok[15]$_SDFF_PP0_/D; 8 of 16863 endpoints miss
         fail hold/func_hi/FF: -0.0046 ns (at least 0), u_fifo_rd.g_write_stage.stage_data[38]$_DFFE_PP_/QN to u_fifo_rd.u_sram.u_macro/wdata_in[38]; 11 of 16787 endpoints miss
   FAIL  record       16 of 18 items passed

The crossings entry of the switch request named ``switch_pending``, the RTL's internal name,
where synthesis keeps the register as ``switch_request``. With the entry corrected the
crossings check passes 17 of 17 on the same database. The 98 slew misses are the scan-enable
pins of clock gates (``ICGx2`` clones among them) on one net of 134 loads behind a ``BUFx16f``
buffer (``net18805``). The setup and hold misses are those that the
ECO's own reading gives (-7.2 ps and -4.6 ps), and its repair passes mend the slew, setup and
hold on the estimate. The record check compares with the figures recorded at release 1.3, which
``make signoff`` records anew. Every other check passed, lvs, drc, ir, equiv and gatesim
included.

ECO
---

``make eco`` took 6,998 s on 6 threads. Its repair passes (slew and load, three setup passes, hold,
chains; a fourth setup pass was dropped as worse) took 2,814 s, and its detailed route 3,833 s in
one attempt: the route query took the wires off 29 nets whose wires landed in a gcell without an
access point of their pin, and the router ended with 0 violations. Its check, base against eco on
the flow's extraction:

.. code-block:: text

   mode     corner setup before  setup after   TNS before    TNS after  hold before   hold after
   func_hi  slow           -7.2          4.0        -29.9          0.0         23.7         28.1
   func_hi  fast          280.4        280.6          0.0          0.0         -4.6          2.2
   func_lo  slow           28.1         28.6          0.0          0.0         23.7         28.1
   mode      slew before   slew after
   func_hi            98            0
   eco: PASS, no mode and corner lost setup or hold slack below its repair margin

Trim
----

``make trim`` took 509 s. It swapped seven cells of the one endpoint under its 5 ps margin to
SLVT, and its check on the new extraction reads, eco against trim:

.. code-block:: text

   func_hi  slow    4.0   6.2   TNS 0.0   0.0   hold 28.1  28.1
   func_hi  fast  280.6 280.6   TNS 0.0   0.0   hold  2.2   2.2
   eco: PASS, no mode and corner lost setup or hold slack below its repair margin

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the trim variant (``runs/signoff.csv``):

.. code-block:: text

   PASS  crossings    17 of 17 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   SIGNOFF PASS yerres_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func_hi/SS: 0.006196 ns, u_bank_timers.last_bank[1]$_DFF_P_/QN to u_bank_timers.act_ok[15]$_SDFF_PP0_/D
   hold/func_hi/FF: 0.00217 ns, u_fifo_rd.g_write_stage.stage_data[34]$_DFFE_PP_/QN to u_fifo_rd.u_sram.u_macro/wdata_in[34]
   check_floorplan: FAIL utilization 66.1% after placement, above 62%
   clock_pulse_report: func_hi slow 6992 clock pins, shortest high 606.8 ps at u_rate_switch.timing[138]$_DFFE_PP_/CLK, shortest low 595.3 ps at u_wrq.bank_select[44]$_DFFE_PP_/CLK (limit 600): FAIL

Every other own check passed: reset-xcheck and its mutant, scan-flush, cells (SLVT 15.9%),
bench-targets, command windows, views and their bad-input run. ``make signoff`` therefore exits
with an error, and r30 is not signed off. ``signoff run --release`` on the same trim variant ended in ``SIGNOFF PASS`` with 29 checks passed
(``runs/r30_release.txt``).
