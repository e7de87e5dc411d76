hold_t1 to hold_t5: hold cells and clock skew after the tree
==============================================================

The tree stage of r18 added 8,688 hold cells to its placement: 5,575 buffers from the repair
after the tree, which aims at 20 ps above the SDC's 10 ps hold uncertainty in the flow's SDC,
and 3,113 chain buffers from ``flow/cts_hold.tcl``, which times every mode in a session of its
own. With the tree and the setup repair the block went from 58% to 65.8% utilization, against
the floorplan check's 62%. The ``clk_mc`` tree had 73.8 ps of skew and 403.4 ps of insertion
at the slow corner in ``func_hi`` on the estimate, and 414.9 ps of insertion in ``func_lo``,
over the specification's 400 ps. This record measures where the cells come from on r18's own
databases and tries the fixes at the tree stage on copies of r18's placement (``build/hold_t1``
to ``build/hold_t3``, stamped from ``build/flow`` with ``ORFS=true``, so that only the tree and
global routing ran; every ``3_place.odb`` is r18's byte for byte).

Causes
------

``scripts/hold_causes.tcl`` times r18's tree before repair (``4_1_cts_tree.odb``) at the fast
corner on the fitted estimate, in the flow's SDC, in ``func_lo`` and in ``shift`` as the tree
stage's probe times it. For every data input of a register, latch, clock gate or SRAM it
records the hold slack and, below 60 ps, the worst path's start, the clock relation of launch
and capture (same leaf, another leaf, a gate branch, another root, a port) and both clock
arrivals. It then follows each hold cell of ``4_cts.odb`` to the inputs that it serves.
``scripts/hold_causes.py`` splits the delay that each input needed before repair into the part
above the SDC's target (the flow's margin), the part that positive skew explains and the rest,
and shares the input's cells out in proportion. Each input counts in the mode that asks the
most delay of it. The last column is a model that takes one cell of the mean delay in place
(14.6 ps at the fast corner) for every 14.6 ps that an input misses: it predicts 7,681 cells
for r18, against the 8,688 in place, and the column gives the cells that it saves when one
cause alone is taken away.

.. code-block:: text

   make hold-causes AREA=hold_r18 HOLD_TREE_DB=build/flow/results/asap7/yerres_sched/base/4_1_cts_tree.odb \
        HOLD_DB=build/flow/results/asap7/yerres_sched/base/4_cts.odb HOLD_MARGIN=20 HOLD_SHIFT_MARGIN=20
   hold_causes: 8688 hold cells (5575 by repair, 3113 in chains) in front of 5415 inputs, target 20 ps above the SDC, shift 20 ps
   (a) flow margin above the SDC's hold target                    5338    5038    1384    6422
   (e) SRAM clock pins later than their launching registers        110     121     756     877
   hold_causes: skew scan gate: 1731 inputs, median 9.2 ps, 90% 18.6 ps, largest 33.5 ps
   hold_causes: skew sram port: 96 inputs, median 75.0 ps, 90% 100.4 ps, largest 100.4 ps

.. list-table::
   :header-rows: 1

   * - cause
     - inputs
     - cells attributed (repair, chains)
     - cells the model saves with the cause alone taken away
     - how measured
   * - (a) the flow's 20 ps margin above the SDC's target
     - 5,338
     - 6,422 (5,038, 1,384)
     - 5,900 (7,681 to 1,781 at 0 ps)
     - part of each input's need that lies above 0 ps of slack, all of it where the input met
       the SDC before repair
   * - (b) scan paths across tree leaves and gate branches
     - 143
     - 61 (24, 38)
     - 1,777
     - positive skew of scan inputs whose launch and capture registers hang on different leaves
       or gate clones (3,067 of the inputs with cells, median skew 9.2 ps across gates and
       4.2 ps across leaves)
   * - (c) skew between neighbouring registers
     - 1
     - 0
     - not modelled
     - positive skew of data inputs on one root
   * - (c) skew against port budgets and between roots
     - 405
     - 793 (274, 520)
     - 1,482
     - ports count from the register nearest the mean arrival, and capture registers arrive
       later (median 35.9 ps over 520 inputs, with the early and late derates)
   * - (d) ``BUFx2`` as the only hold cell
     - 5,338
     - the same needs take 7,783 ``BUFx2_R`` cells (567.4 um2)
     - 605 cells and 149 um2 with ``HB1xp67_R``, or 1,876 cells and 35.7 um2 more with
       ``HB4xp67_R``
     - delay of every 20th hold cell in place and with each candidate swapped in
   * - (e) SRAM clock pins on the register leaves
     - 110
     - 877 (121, 756)
     - 638
     - positive skew at SRAM inputs: the SRAM clock against the launching register or the
       port's reference register (median 75.0 ps over the 96 inputs from ports, in ``shift``)
   * - (f) SRAM data pins, 50 ps hold
     - 93
     - 364 (48, 316)
     - not modelled
     - rest of the need at SRAM inputs
   * - short functional paths
     - 280
     - 121
     - not modelled
     - rest of the need at other data inputs
   * - above the target before repair
     - 77
     - 49
     -
     - cells that the repair placed where the input met its target before repair

Only 61 cells fall to (b) in the split, because almost every scan input had more than 0 ps of
slack before repair and its whole need counts as margin. The model shows the overlap: without
the skew across leaves and gates the margin would have asked 1,777 cells fewer. With every
skew taken away it predicts 4,210 cells.

The summary fails on records that it cannot vouch for. Without ``func_lo``, whose chains serve
the ``clk_lo`` side of the clock mux, and with an empty delay file, it stopped with:

.. code-block:: text

   hold_causes: FAIL 1 inputs with hold cells have no endpoint record, first u_rate_switch.u_lo_active_sync.g_stage[0].u_flop/D
   hold_causes: FAIL build/hold_analysis/bad/delays.txt is empty

A first ``make hold-causes`` for r18 with ``HOLD_DB`` on the command line timed the repaired
database in every step, because make passes command-line variables on to the stock flow's
make, and every cell read as above its target. The timing sessions now take the database as
``HOLD_CAUSES_DB``, and the summary refuses such records:

.. code-block:: text

   hold_causes: FAIL 8508 of 8688 hold cells serve inputs that met their target before repair, so the endpoint records do not come from the tree before repair

Margin
------

The margin stands for the difference between the estimate and the extraction, and for the
moves after repair. ``hold_causes.py margin`` compares each input's hold slack on a routed
design at the fast corner, once on the fitted estimate and once extracted, over the inputs
under 60 ps on the estimate. For r15 the extraction is sign-off's
(``build/signoff/yerres_sched/parasitics/FF.spef``); the flow's own ``6_final.spef`` gives the
same slack at every input of r15. r18 was compared once it was routed, with the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - design, mode
     - inputs
     - estimate minus extraction, median
     - 95%
     - 99%
     - 99.9%
     - largest
   * - r15, flow's SDC
     - 10,773
     - +0.9 ps
     - +6.7 ps
     - +10.7 ps
     - +14.9 ps
     - +18.8 ps
   * - r15, ``shift`` as the probe times it
     - 1,228
     - +0.5 ps
     - +13.7 ps
     - +17.3 ps
     - +22.1 ps
     - +22.5 ps
   * - r18, flow's SDC
     - 11,449
     - +1.0 ps
     - +5.7 ps
     - +9.1 ps
     - +12.5 ps
     - +18.2 ps
   * - r18, ``shift`` as the probe times it
     - 1,257
     - +0.1 ps
     - +3.1 ps
     - +6.6 ps
     - +11.8 ps
     - +31.8 ps

In r18 the legalization after the repair left 11 inputs under the 20 ps target in the flow's SDC
and none under 15 ps, so the moves cost at most 5 ps. The margin is now 10 ps
(``flow/backend.mk``), which covers 99% of the gap on both designs, and the repair on the routed
design (``eco.tcl``, 10 ps on the extraction) is left the rest. ``hold_t1`` and ``hold_t2`` kept
20 ps for the chains in ``shift``, from r15's figures; r15's clock inputs had no port buffers
yet. In r18 scan_clk reaches the five roots over one net from its ``BUFx12`` port buffer, routed
as a signal, which the estimate puts at 160 ps with 480 ps of slew at the roots, and still r18's
``shift`` gap is within that of the flow's SDC. ``hold_t3`` takes 10 ps in every mode. Marking
the port net and the gates' outputs as clock nets, so that the estimate takes the M5 figures,
made r15's ``shift`` gap worse (99% at 28.9 ps, the extraction being slower than M5 there), so
those nets keep their signal type.

Cell choice
-----------

The kit's delay cells are barred with every ``*xp*`` cell. Met by one cell type alone, r18's
needs take 7,783 ``BUFx2_R`` cells (567.4 um2), 7,178 ``HB1xp67_R`` (418.5 um2) or 5,907
``HB4xp67_R`` (603.1 um2), with 2.37, 2.34 and 2.68 ps at the slow corner for each ps at the
fast one. At the new margin the best saving is 60 um2, 0.41% of the core (``hold_t3``:
``HB1xp67_R`` in place of ``BUFx2_R``). The don't-use list is part of every stage's key, so
freeing the cells would mean a new synthesis and placement. They stay barred.

SRAM clock pins
---------------

r18 takes the SRAM clock pins off before the tree and hangs each on the leaf net of its nearest
register. At 25 fF a pin, that made those leaves up to 34 ps later than the median register at
the slow corner: the two payload SRAMs' pins and the flops on ``clknet_leaf_48`` were the latest
sinks of ``clk_mc`` (312.9 ps of network latency against a median of 278.5 ps), and at the fast
corner the write FIFO's SRAM clock arrived at 174.8 ps (late), against 127.2 ps (early) for the
fabric ports' reference register. Left to the tree builder, the macros would have joined its
macro tree, where the clock gates' pins arrived 235 to 259 ps at the slow corner, about 32 ps
before the registers. From ``hold_t1`` on, each pin gets a ``BUFx12`` of its own beside the
macro, fed from the net above the leaf, so that it sits at the registers' depth and off their
leaf.

Clock gate clones
-----------------

All clones hang on the gate tree at one depth, so their registers arrive with their own load.
Clones of one to six registers on ``ICGx2`` were 12 to 24 ps before the median register of
``clk_mc``, and three of 21 to 23 registers on ``ICGx5`` 15 ps after it. After the tree,
``cts_post.tcl`` gives each clone more than 6 ps off the median the ICG (sizes 1, 2, 3 and 5 in
each threshold voltage, and 8DC in SLVT) whose registers arrive nearest it, without a worse
clock slew than the worst register's. It trimmed 152 clones, and the largest offset fell from
29.3 to 12.6 ps.

Scan order
----------

A reorder of each chain between lockup latches, by falling clock arrival in windows of eight,
was tried on r18's tree with the SRAM buffers and the trim in place. It reconnected 6,703 scan
inputs, kept the chains (``scan_chains.tcl``: 16 chains of 486 to 487 flops, 4 lockup
latches), and took the model from 3,169 to 2,891 cells, since the windows' edges keep their
skew. It is not part of the flow.

Shift view
----------

In ``shift`` every clock root takes scan_clk, and sign-off times all 16,762 hold endpoints of
r18's routed design there. Read as the tree stage's probe read it, the mode timed 1,318 of them.
The kit's clock gates give the falling arc from CLK to GCLK the condition
``(ENA) + (!ENA * SE)``, and the rising arc none, and OpenSTA drops an arc without a condition
wherever another arc between the same pins has its condition held true. The test controls hold
it true at 337 of r18's 340 gates (SE at 1 from scan_en) and at the clock mux's scan gate (ENA
at 1 from test_mode), so scan_clk's rising edge reached neither ``clk_mc`` nor any register
behind a gate. The port budgets then counted from the mean of the registers that remained.
Sign-off reads the gates' Liberty with the condition taken off that falling arc.

``flow/shift_view.tcl`` gives the flow one reading of the mode for every script that judges
it: ``yerres::read_shift`` sets ENA and SE of every clock gate to don't-care and then reads
``constraints/shift.sdc`` unchanged, so that the case analysis on the test controls, the clocks
and the port budgets are the SDC's own and the budgets count from every register. The
condition then evaluates to unknown, and both arcs stay. The mux's gates for clk_hi and clk_lo
pass nothing, because the mode holds their clocks at 0 and creates no clock there. The tree
stage's probe (``flow/hold_probe.tcl``), the placement checks (``flow/check_constraints.tcl``,
which lifted the test controls before), ``make stage-timing`` and ``make hold-causes`` use it.

``make shift-view-compare`` times r18's routed database (``6_final.odb`` with the flow's
``6_final.spef``, read before the constraints as in sign-off) in this view, one corner at a
time, and compares every endpoint with sign-off's timing of release 1.0 in
``build/signoff/yerres_sched``. It fails when an endpoint that sign-off times is untimed, when
one of sign-off's violators meets hold, or when an endpoint under 60 ps in either timing differs
by more than ``SHIFT_VIEW_TOLERANCE`` (10 ps). Logs and lists are in ``build/hold_view``.

.. code-block:: text

   make shift-view-compare AREA=hold_view SHIFT_VIEW_CORNER=fast \
        SHIFT_VIEW_DB=build/flow/results/asap7/yerres_sched/base/6_final.odb \
        SHIFT_VIEW_SPEF=build/flow/results/asap7/yerres_sched/base/6_final.spef
   shift_view_compare: endpoints 16762 in sign-off, 16762 in the flow
   shift_view_compare: under 0 454 in sign-off, 454 in the flow; worst -58.9 and -58.9 ps
   shift_view_compare: 11445 endpoints under 60.0 ps, flow minus sign-off least -0.0, median +0.0, 95% +0.0, 99% +0.0, largest +0.0 ps
   shift_view_compare: at sign-off's 454 violators, flow minus sign-off median +0.0, 99% +0.0, largest +0.0 ps
   shift_view_compare: port reference u_wrq.bank_select[316]$_DFFE_PP_/CLK in sign-off, u_wrq.bank_select[316]$_DFFE_PP_/CLK in the flow
   shift_view_compare: PASS
   make shift-view-compare AREA=hold_view SHIFT_VIEW_CORNER=slow (the same database)
   shift_view_compare: endpoints 16762 in sign-off, 16762 in the flow
   shift_view_compare: under 0 221 in sign-off, 221 in the flow; worst -57.4 and -57.4 ps
   shift_view_compare: 2142 endpoints under 60.0 ps, flow minus sign-off least -0.0, median +0.0, 95% +0.0, 99% +0.0, largest +0.0 ps
   shift_view_compare: at sign-off's 221 violators, flow minus sign-off median +0.0, 99% +0.0, largest +0.0 ps
   shift_view_compare: port reference u_wrq.bank_select[212]$_DFFE_PP_/CLK in sign-off, u_wrq.bank_select[212]$_DFFE_PP_/CLK in the flow
   shift_view_compare: PASS

.. list-table::
   :header-rows: 1

   * - r18 routed, ``shift``
     - sign-off FF
     - flow's view FF
     - sign-off SS
     - flow's view SS
     - probe's old reading FF
   * - endpoints timed
     - 16,762
     - 16,762
     - 16,762
     - 16,762
     - 1,318
   * - under 0 ps (outputs among them)
     - 454 (29)
     - 454 (29)
     - 221 (0)
     - 221 (0)
     - 0
   * - worst hold (ps)
     - -58.9
     - -58.9
     - -57.4
     - -57.4
     - +3.1
   * - largest difference from sign-off, endpoints under 60 ps (ps)
     -
     - 0.0
     -
     - 0.0
     - untimed, +52.5 at the ports

The worst 50 endpoints at FF, then at SS, as the comparison prints them:

.. code-block:: text

   endpoint                                                          sign-off      flow  flow - sign-off
   u_config_shadow.shadow_set0[144]$_SDFFE_PP1P_/D                      -58.9     -58.9             -0.0
   u_rate_switch.u_ack_sync.g_stage[0].u_flop/D                         -56.3     -56.3              0.0
   u_config_shadow.u_req_sync.g_stage[0].u_flop/D                       -56.2     -56.2             -0.0
   u_config_shadow.shadow_set1[98]$_SDFFE_PP1P_/D                       -53.9     -53.9              0.0
   u_config_shadow.shadow_map0[11]$_SDFFE_PP1P_/D                       -50.0     -50.0              0.0
   u_config_shadow.shadow_set0[128]$_SDFFE_PP0P_/D                      -49.4     -49.4              0.0
   u_config_shadow.shadow_set0[32]$_SDFFE_PP0P_/D                       -49.4     -49.4              0.0
   u_config_shadow.shadow_set0[98]$_SDFFE_PP0P_/D                       -49.3     -49.3              0.0
   u_config_shadow.shadow_set0[73]$_SDFFE_PP1P_/D                       -49.0     -49.0              0.0
   u_config_shadow.shadow_set1[42]$_SDFFE_PP1P_/D                       -48.5     -48.5              0.0
   u_config_shadow.shadow_set0[35]$_SDFFE_PP1P_/D                       -48.4     -48.4              0.0
   u_config_shadow.shadow_map0[10]$_SDFFE_PP1P_/D                       -48.0     -48.0              0.0
   u_config_shadow.shadow_set1[96]$_SDFFE_PP1P_/D                       -47.7     -47.7              0.0
   u_config_shadow.shadow_set0[34]$_SDFFE_PP1P_/D                       -47.6     -47.6              0.0
   u_config_shadow.shadow_set1[44]$_SDFFE_PP0P_/D                       -47.5     -47.5              0.0
   u_config_shadow.shadow_set0[108]$_SDFFE_PP1P_/D                      -47.4     -47.4              0.0
   u_config_shadow.shadow_set0[72]$_SDFFE_PP0P_/D                       -47.3     -47.3              0.0
   u_config_shadow.shadow_set0[96]$_SDFFE_PP1P_/D                       -47.3     -47.3              0.0
   u_config_shadow.shadow_map1[10]$_SDFFE_PP1P_/D                       -47.0     -47.0              0.0
   u_config_shadow.shadow_map0[12]$_SDFFE_PP1P_/D                       -46.8     -46.8              0.0
   u_config_shadow.shadow_map1[12]$_SDFFE_PP1P_/D                       -46.7     -46.7              0.0
   u_config_shadow.shadow_set1[35]$_SDFFE_PP1P_/D                       -46.7     -46.7              0.0
   u_config_shadow.shadow_map0[13]$_SDFFE_PP1P_/D                       -46.7     -46.7              0.0
   u_config_shadow.shadow_set1[108]$_SDFFE_PP0P_/D                      -46.6     -46.6              0.0
   u_config_shadow.shadow_set0[136]$_SDFFE_PP1P_/D                      -46.5     -46.5              0.0
   u_config_shadow.shadow_set0[22]$_SDFFE_PP1P_/D                       -46.4     -46.4              0.0
   u_config_shadow.shadow_set0[120]$_SDFFE_PP0P_/D                      -46.4     -46.4              0.0
   u_config_shadow.shadow_map0[22]$_SDFFE_PP1P_/D                       -46.3     -46.3              0.0
   u_config_shadow.shadow_map1[11]$_SDFFE_PP1P_/D                       -46.2     -46.2              0.0
   u_config_shadow.shadow_map0[19]$_SDFFE_PP1P_/D                       -46.2     -46.2              0.0
   u_config_shadow.shadow_set0[110]$_SDFFE_PP0P_/D                      -46.1     -46.1              0.0
   u_config_shadow.shadow_map1[22]$_SDFFE_PP1P_/D                       -46.1     -46.1              0.0
   u_config_shadow.shadow_set1[106]$_SDFFE_PP1P_/D                      -46.0     -46.0              0.0
   u_config_shadow.shadow_set1[49]$_SDFFE_PP0P_/D                       -45.7     -45.7              0.0
   u_config_shadow.shadow_set1[104]$_SDFFE_PP0P_/D                      -45.7     -45.7              0.0
   u_config_shadow.shadow_set0[20]$_SDFFE_PP1P_/D                       -45.6     -45.6             -0.0
   u_config_shadow.shadow_map1[13]$_SDFFE_PP1P_/D                       -45.5     -45.5              0.0
   u_config_shadow.shadow_set0[99]$_SDFFE_PP1P_/D                       -45.4     -45.4              0.0
   u_config_shadow.shadow_set0[49]$_SDFFE_PP0P_/D                       -45.4     -45.4              0.0
   u_config_shadow.shadow_set0[78]$_SDFFE_PP0P_/D                       -45.1     -45.1              0.0
   u_config_shadow.shadow_set0[75]$_SDFFE_PP0P_/D                       -44.8     -44.8              0.0
   u_config_shadow.shadow_set1[43]$_SDFFE_PP0P_/D                       -44.8     -44.8              0.0
   u_config_shadow.shadow_map0[24]$_SDFFE_PP1P_/D                       -44.4     -44.4              0.0
   u_config_shadow.shadow_set1[32]$_SDFFE_PP0P_/D                       -44.4     -44.4              0.0
   u_config_shadow.shadow_set0[109]$_SDFFE_PP0P_/D                      -44.2     -44.2              0.0
   u_config_shadow.shadow_map0[6]$_SDFFE_PP1P_/D                        -44.1     -44.1              0.0
   u_config_shadow.shadow_control[36]$_SDFFE_PP1P_/D                    -44.0     -44.0              0.0
   u_config_shadow.shadow_map1[25]$_SDFFE_PP0P_/D                       -43.9     -43.9              0.0
   u_config_shadow.shadow_set0[43]$_SDFFE_PP0P_/D                       -43.9     -43.9              0.0
   u_config_shadow.shadow_set1[50]$_SDFFE_PP1P_/D                       -43.8     -43.8              0.0

.. code-block:: text

   endpoint                                                          sign-off      flow  flow - sign-off
   u_rate_switch.u_ack_sync.g_stage[0].u_flop/D                         -57.4     -57.4              0.0
   u_config_shadow.u_req_sync.g_stage[0].u_flop/D                       -53.6     -53.6              0.0
   u_config_shadow.shadow_set0[144]$_SDFFE_PP1P_/D                      -49.7     -49.7              0.0
   u_config_shadow.shadow_set1[98]$_SDFFE_PP1P_/D                       -41.7     -41.7              0.0
   u_config_shadow.shadow_set0[128]$_SDFFE_PP0P_/D                      -39.3     -39.3              0.0
   u_config_shadow.shadow_set0[120]$_SDFFE_PP0P_/D                      -36.1     -36.1              0.0
   u_config_shadow.shadow_map0[10]$_SDFFE_PP1P_/D                       -31.1     -31.1              0.0
   u_config_shadow.shadow_set0[98]$_SDFFE_PP0P_/D                       -30.3     -30.3              0.0
   u_config_shadow.shadow_map0[11]$_SDFFE_PP1P_/D                       -30.1     -30.1              0.0
   u_fifo_cpl.g_wr_sync[0].u_sync.g_stage[0].u_flop/D                   -29.8     -29.8              0.0
   u_config_shadow.shadow_set0[32]$_SDFFE_PP0P_/D                       -29.7     -29.7              0.0
   u_config_shadow.shadow_set0[34]$_SDFFE_PP1P_/D                       -29.2     -29.2              0.0
   u_config_shadow.shadow_set0[73]$_SDFFE_PP1P_/D                       -29.2     -29.2              0.0
   u_config_shadow.shadow_set1[96]$_SDFFE_PP1P_/D                       -29.1     -29.1              0.0
   u_config_shadow.shadow_set1[42]$_SDFFE_PP1P_/D                       -29.1     -29.1              0.0
   u_config_shadow.shadow_set0[96]$_SDFFE_PP1P_/D                       -28.9     -28.9              0.0
   u_config_shadow.shadow_map1[10]$_SDFFE_PP1P_/D                       -28.4     -28.4             -0.0
   u_config_shadow.shadow_set0[35]$_SDFFE_PP1P_/D                       -28.2     -28.2              0.0
   u_config_shadow.shadow_map0[12]$_SDFFE_PP1P_/D                       -27.5     -27.5              0.0
   u_config_shadow.shadow_map1[11]$_SDFFE_PP1P_/D                       -27.4     -27.4              0.0
   u_config_shadow.shadow_map1[12]$_SDFFE_PP1P_/D                       -27.2     -27.2              0.0
   u_config_shadow.shadow_map0[13]$_SDFFE_PP1P_/D                       -27.2     -27.2              0.0
   u_config_shadow.shadow_set0[136]$_SDFFE_PP1P_/D                      -27.1     -27.1              0.0
   u_fifo_iss.g_wr_sync[2].u_sync.g_stage[0].u_flop/D                   -26.7     -26.7              0.0
   u_fifo_iss.g_wr_sync[0].u_sync.g_stage[0].u_flop/D                   -26.3     -26.3              0.0
   u_config_shadow.shadow_set1[35]$_SDFFE_PP1P_/D                       -24.5     -24.5              0.0
   u_config_shadow.shadow_set0[22]$_SDFFE_PP1P_/D                       -24.5     -24.5             -0.0
   u_config_shadow.shadow_map0[24]$_SDFFE_PP1P_/D                       -24.3     -24.3              0.0
   u_config_shadow.shadow_map1[13]$_SDFFE_PP1P_/D                       -24.3     -24.3              0.0
   u_config_shadow.shadow_set1[106]$_SDFFE_PP1P_/D                      -24.2     -24.2              0.0
   u_config_shadow.shadow_map0[6]$_SDFFE_PP1P_/D                        -24.1     -24.1              0.0
   u_config_shadow.shadow_set1[27]$_SDFFE_PP1P_/D                       -23.9     -23.9             -0.0
   u_config_shadow.shadow_set0[20]$_SDFFE_PP1P_/D                       -23.3     -23.3              0.0
   u_config_shadow.shadow_control[36]$_SDFFE_PP1P_/D                    -23.3     -23.3              0.0
   u_config_shadow.shadow_set0[99]$_SDFFE_PP1P_/D                       -23.2     -23.2             -0.0
   u_config_shadow.shadow_set1[50]$_SDFFE_PP1P_/D                       -22.7     -22.7              0.0
   u_config_shadow.shadow_set0[108]$_SDFFE_PP1P_/D                      -22.5     -22.5              0.0
   u_config_shadow.shadow_control[43]$_SDFFE_PP1P_/D                    -22.2     -22.2              0.0
   u_config_shadow.shadow_set0[64]$_SDFFE_PP0P_/D                       -22.1     -22.1             -0.0
   u_config_shadow.shadow_set0[114]$_SDFFE_PP1P_/D                      -21.8     -21.8              0.0
   u_config_shadow.shadow_map0[19]$_SDFFE_PP1P_/D                       -21.7     -21.7              0.0
   u_config_shadow.shadow_set0[51]$_SDFFE_PP1P_/D                       -21.4     -21.4              0.0
   u_config_shadow.shadow_set0[110]$_SDFFE_PP0P_/D                      -21.2     -21.2              0.0
   u_config_shadow.shadow_set0[72]$_SDFFE_PP0P_/D                       -20.9     -20.9              0.0
   u_config_shadow.shadow_set1[108]$_SDFFE_PP0P_/D                      -20.1     -20.1              0.0
   u_config_shadow.shadow_map0[22]$_SDFFE_PP1P_/D                       -20.0     -20.0              0.0
   u_config_shadow.shadow_set1[44]$_SDFFE_PP0P_/D                       -19.7     -19.7              0.0
   u_config_shadow.shadow_set1[32]$_SDFFE_PP0P_/D                       -19.6     -19.6              0.0
   u_config_shadow.shadow_set1[143]$_SDFFE_PP0P_/D                      -19.3     -19.3              0.0
   u_config_shadow.shadow_set1[135]$_SDFFE_PP0P_/D                      -19.3     -19.3             -0.0

The worst are the crossings from the register file's ``clk_cfg`` registers into the
configuration shadow and the rate switch's acknowledge synchronizer on ``clk_mc``, which in
``shift`` both count from scan_clk. The ``clk_mc`` side passes the scan gate, the OR of the mux
and six buffer levels, and arrives 87 ps after the ``clk_cfg`` register at FF. The 454 FF
violators are 394 configuration shadow inputs and 3 rate switch inputs from the register
file, 29 output ports (28 ``cfg_rdata`` bits and ``clk_mc_out``), 24 inputs inside the four
clock-crossing FIFOs, 3 inputs from ``scan_in`` and one in the reset control.

``make shift-view-bad`` is the comparison on a bad input: the same database read as the probe
read it before (``SHIFT_VIEW_PLAIN=1``). It must fail, and did:

.. code-block:: text

   shift_view_compare: FAIL 15444 endpoints that sign-off times are untimed, first u_config_shadow.shadow_set0[144]$_SDFFE_PP1P_/D; 29 of sign-off's violators meet hold in the flow, first cfg_rdata[31]; 393 endpoints under 60.0 ps differ by more than 10.0 ps
   shift-view-bad: PASS, the comparison failed on the probe's old reading

Estimate
--------

The tree stage times on the placement estimate. On r18's routed database the estimate in this
view read sign-off's violators 25.2 ps above the extraction at the median (32.6 ps at 95%) and
met 153 of them. The gap sits in scan_clk's net from its port buffer to the five roots, a signal
in the database, which the estimate gives the signal wire. At FF it put the ``clk_cfg`` root
185.5 ps and the scan gate 157.4 ps after the port buffer, against 74.1 and 69.3 ps extracted.
``yerres::shift_clock_nets`` therefore marks every signal net that scan_clk reaches through
cells other than registers, latches and macros as a clock net before the first estimate, in
memory only (82 nets in r18's tree database). The scan gate's branch then reads 57.9 ps against
69.3 ps, the rest of the gap:

.. code-block:: text

   make shift-view-compare AREA=hold_view_estimate SHIFT_VIEW_SPEF=placement SHIFT_VIEW_TOLERANCE=25 (r18's 6_final.odb, FF)
   shift_view_compare: endpoints 16762 in sign-off, 16762 in the flow
   shift_view_compare: under 0 454 in sign-off, 388 in the flow; worst -58.9 and -44.1 ps
   shift_view_compare: 11570 endpoints under 60.0 ps, flow minus sign-off least -82.6, median +1.0, 95% +11.9, 99% +16.8, largest +56.4 ps
   shift_view_compare: at sign-off's 454 violators, flow minus sign-off median +13.9, 99% +21.9, largest +40.8 ps
   shift_view_compare: port reference u_wrq.bank_select[316]$_DFFE_PP_/CLK in sign-off, u_rdq.stamp[160]$_DFFE_PP_/CLK in the flow
   shift_view_compare: FAIL 68 of sign-off's violators meet hold in the flow, first u_config_shadow.shadow_set0[1]$_SDFFE_PP1P_/D; 40 endpoints under 60.0 ps differ by more than 25.0 ps

Without the marking the same comparison read 95% at +24.2 ps and 99% at +29.0 ps. Of the 40
endpoints more than 25 ps apart, 29 read below the extraction (26 of them pass-through
registers, down to -82.6 ps), and 11 above it, 10 of those behind ``scan_in`` (up to +56.4 ps,
on the long nets after the scan input gates). The tree stage's chains therefore aim 10 ps higher
in ``shift`` than in the functional modes on the paths where the gap lies: 20 ps above the SDC's
uncertainty on paths between clock roots and from or to ports, and 10 ps on paths inside one
root. At 20 ps half of sign-off's violators keep 6 ps to spare after routing. If the tree routes
as r18's did, the worst 1% of the violators may end up to 2 ps under 0, and the worst one 21 ps
under. The probe finds each input's root from its worst hold path, by walking the launching and
capturing clock pins up through buffers, inverters and clock gates to the first other driver
(the root muxes, the clock mux's OR). The trial ``hold_t4`` took the 20 ps on every ``shift``
input, and its chains grew from 1,867 to 7,434 buffers (below).

The probe also times the output ports now, since sign-off's output hold in ``shift`` failed on
``cfg_rdata`` (-14.3 ps at FF), and a chain goes between the port buffer and the pin.
``clk_mc_out`` is left out: the clock reaches it, and a delay there would move the forwarded
clock against the command bus in the functional modes. Its -4.9 ps at FF in ``shift`` stays
(see below).

Trials
------

``hold_t1`` ran the tree stage of commits 43c7faa to d3b77ac: the SRAM clock buffers, the gate
trim, the repair to 10 ps, chains to 10 ps in the functional modes and 20 ps in ``shift`` with a
step of 11 ps. Its first start stopped in the repair on EST-0104, since the trim had left the
estimate stale, and ran again with one more ``estimate_parasitics`` after the trim. It left the
pass-through gates' enables from ``pt_in_valid`` at -9.4 ps in ``shift``, which the chains did
not look at: from ``hold_t2`` (commit 73ef996) the probe gives clock gate enables chains too.

.. code-block:: text

   build/hold_t1/logs/asap7/yerres_sched/base/4_1_cts.log
   cts: 152 clock gates trimmed, largest offset from the median register 29.3 ps before and 12.6 ps after
   [INFO RSZ-0032] Inserted 1768 hold buffers.
   cts_hold: round 1, 1826 buffers in front of 821 pins, 92 pins short of room
   cts_hold: round 2, 511 buffers in front of 276 pins, 0 pins short of room
   cts_hold: after the chains, 52 pins under their mode's target in some mode, 0 of them under 0
   4_cts func_hi setup_wns_ps -19.7 setup_tns_ps -464.3 hold_wns_ps 8.5
   4_cts func_lo setup_wns_ps 10.1 setup_tns_ps 0.0 hold_wns_ps 8.5
   4_cts shift setup_wns_ps 629.8 setup_tns_ps 0.0 hold_wns_ps -9.4

In ``hold_t2`` the tree and repair came out as in ``hold_t1``; the chains added 55 buffers more,
and ``shift`` hold met the estimate by 18.0 ps:

.. code-block:: text

   build/hold_t2/logs/asap7/yerres_sched/base/4_1_cts.log
   cts_hold: round 1, 1879 buffers in front of 841 pins, 92 pins short of room
   cts_hold: round 2, 513 buffers in front of 278 pins, 0 pins short of room
   cts_hold: after the chains, 52 pins under their mode's target in some mode, 0 of them under 0
   4_cts shift setup_wns_ps 629.8 setup_tns_ps 0.0 hold_wns_ps 18.0
   clock_tree_report: func_lo slow estimate clk_mc insertion 395.3 ps (limit 400), earliest register 353.7 ps, skew 41.6 ps (limit 80), with OCV derates 415.1 and 79.1 ps: pass
   make hold-causes AREA=hold_t2 HOLD_MARGIN=10 HOLD_SHIFT_MARGIN=20
   hold_causes: 4160 hold cells (1768 by repair, 2392 in chains) in front of 1808 inputs, target 10 ps above the SDC, shift 20 ps
   (a) flow margin above the SDC's hold target                    1638    1009     952    1962
   (c) skew between clock roots and against port budgets           405     343     446     788
   (e) SRAM clock pins later than their launching registers        106     110     623     733
   (f) SRAM data pins, 50 ps hold                                   93      53     307     360

``hold_t3`` (commit f67de68) was the flow of this record before the shift view: the chains
take 10 ps in ``shift`` too, from r18's routed figures under Margin.

.. code-block:: text

   build/hold_t3/logs/asap7/yerres_sched/base/4_1_cts.log
   [INFO RSZ-0032] Inserted 1768 hold buffers.
   cts_hold: round 1, 1482 buffers in front of 616 pins, 90 pins short of room
   cts_hold: round 2, 385 buffers in front of 231 pins, 0 pins short of room
   cts_hold: after the chains, 36 pins under their mode's target in some mode, 0 of them under 0
   4_cts func_hi setup_wns_ps -19.7 setup_tns_ps -464.3 hold_wns_ps 8.5
   4_cts func_lo setup_wns_ps 21.1 setup_tns_ps 0.0 hold_wns_ps 8.5
   4_cts shift setup_wns_ps 629.8 setup_tns_ps 0.0 hold_wns_ps 9.5
   make hold-causes AREA=hold_t3 HOLD_MARGIN=10 HOLD_SHIFT_MARGIN=10
   hold_causes: 3635 hold cells (1768 by repair, 1867 in chains) in front of 1590 inputs, target 10 ps above the SDC, shift 10 ps
   (a) flow margin above the SDC's hold target                    1419     994     437    1431
   (c) skew between clock roots and against port budgets           403     345     438     782
   (e) SRAM clock pins later than their launching registers        106     119     623     742
   (f) SRAM data pins, 50 ps hold                                   93      57     308     365

The worst ``func_hi`` path is no longer the write FIFO's SRAM behind its chains but a register
file bit into the configuration shadow (``u_register_file.control[17]`` to
``u_config_shadow.shadow_set1[124]``), the same in all three trials. The chains in front of the
SRAMs' data pins (931 of the 1,867 in ``hold_t3``) are asked for by ``shift``, where the fabric
ports count from the mean of the ``clk_cfg`` and ``clk_fab`` registers without a gate, the only
ones that the probe times there. The tree itself is the same in all three trials.

The timing and clock figures are on the fitted placement estimate (``make stage-timing`` and
``scripts/clock_tree_report.tcl`` with ``CHECK_SPEF=placement``).

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - hold_t1
     - hold_t2
     - hold_t3
   * - hold buffers from the repair
     - 5,575
     - 1,768
     - 1,768
     - 1,768
   * - chain buffers
     - 3,113
     - 2,337
     - 2,392
     - 1,867
   * - instances after the tree
     - 68,623
     - 64,048
     - 64,103
     - 63,578
   * - utilization after the tree, after global routing
     - 65.8%, 65.8%
     - 63.6%, 63.6%
     - 63.6%, 63.6%
     - 63.3%, 63.3%
   * - setup WNS, TNS ``func_hi`` (ps)
     - -35.7, -841.2
     - -19.7, -464.3
     - -19.7, -464.3
     - -19.7, -464.3
   * - setup WNS, TNS ``func_lo`` (ps)
     - -35.7, -167.1
     - +10.1, 0
     - +10.1, 0
     - +21.1, 0
   * - hold WNS ``func_hi`` and ``func_lo``, ``shift`` (ps)
     - +18.8, -5.2
     - +8.5, -9.4
     - +8.5, +18.0
     - +8.5, +9.5
   * - ``clk_mc`` skew ``func_hi`` SS, FF (ps)
     - 73.8, 50.6
     - 42.4, 29.7
     - 42.4, 29.7
     - 42.4, 29.7
   * - ``clk_mc`` skew ``func_lo`` SS, FF (ps)
     - 73.1, 50.0
     - 41.6, 29.1
     - 41.6, 29.1
     - 41.6, 29.1
   * - ``clk_mc`` insertion ``func_hi`` SS, FF (ps)
     - 403.4, 259.0
     - 383.8, 244.8
     - 383.8, 244.8
     - 383.8, 244.8
   * - ``clk_mc`` insertion ``func_lo`` SS, FF (ps)
     - 414.9, 269.1
     - 395.3, 254.9
     - 395.3, 254.9
     - 395.3, 254.9
   * - ``clk_fab`` skew, insertion SS (ps)
     - 58.1, 255.2
     - 48.3, 257.8
     - 48.3, 257.8
     - 48.3, 257.8
   * - ``clk_fab`` skew, insertion FF (ps)
     - 36.2, 157.2
     - 30.7, 158.3
     - 30.7, 158.3
     - 30.7, 158.3
   * - global routing overflow, rounds, wire
     - 0, 16, 748,395 um
     - 0, 11, 698,401 um
     - 0, 10, 697,096 um
     - 0, 10, 695,773 um
   * - tree stage
     - 3,419 s
     - 2,257 s
     - 2,469 s
     - 2,344 s

No repair runs between the tree and global routing, and on the global-route databases the
estimate reads the same figures within 0.5 ps (``func_lo`` +21.6 ps on ``hold_t3``).

Trials in the shift view
------------------------

``hold_t4`` (commit 36b33d1) and ``hold_t5`` (commit 5149d91) ran the tree stage on r18's
placement, stamped from ``build/flow`` as before, with the probe in the shift view. ``hold_t4``
aimed 20 ps above the SDC in ``shift`` at every input, ``hold_t5`` only between clock roots and
at ports. Both ran on four processors (``taskset``) with ``NUM_CORES`` unchanged, so their stage
times are longer than the earlier trials'. The tree and the repair after it came out as in
``hold_t3`` (1,768 hold buffers, the same ``func_hi`` setup repair).

.. code-block:: text

   build/hold_t4/make_cts.log
   cts_hold: round 1, func_hi: 25267 pins, 409 under 10 ps
   cts_hold: round 1, shift: 25267 pins, 5120 under 20 ps
   cts_hold: round 1, 7075 buffers in front of 5091 pins, 0 pins short of room
   cts_hold: round 2, 359 buffers in front of 359 pins, 0 pins short of room
   cts_hold: after the chains, 30 pins under their mode's target in some mode, 0 of them under 0
   4_cts func_hi setup_wns_ps -19.7 setup_tns_ps -464.9 hold_wns_ps 11.5
   4_cts func_lo setup_wns_ps 30.2 setup_tns_ps 0.0 hold_wns_ps 11.5
   4_cts shift setup_wns_ps 629.8 setup_tns_ps 0.0 hold_wns_ps -6.7
   check_floorplan: placed utilization 66.1%, core 172.10 x 86.13 um

Most of ``hold_t4``'s 7,434 chain buffers went to scan inputs inside one root, which the
functional repair leaves near 10 ps and the estimate reads within a few ps of the extraction.
Its ``shift`` worst is ``clk_mc_out`` (-6.7 ps, no chain by design), and every other endpoint is
above 19.5 ps. No pin was short of setup room, where ``hold_t3`` had 90 (the write FIFO's SRAM
data pins at -93 ps): with the port budgets counted from every register, the fabric ports no
longer ask the SRAMs for that delay in ``shift``, and ``func_lo`` setup rose from +21.1 to
+30.2 ps.

``hold_t5`` is the flow of this record. Its probe runs read ``flow/shift_view.tcl`` as of commit
bf8385d, which adds only the list of don't-care pins for the placement checks. The first round
asked for chains at 877 pins in ``shift``, 840 of them between roots or at ports: 403
configuration shadow inputs, 280 pass-through inputs, 107 inputs in the write and read FIFOs, 27
``cfg_rdata`` ports and 4 rate switch inputs. ``hold_t4``'s first round had asked for 5,120
pins, 4,122 of them scan inputs.

.. code-block:: text

   build/hold_t5/make_cts.log
   cts_hold: round 1, func_hi: 25267 pins, 409 under 10 ps (10 ps between roots)
   cts_hold: round 1, func_lo: 25267 pins, 410 under 10 ps (10 ps between roots)
   cts_hold: round 1, shift: 25267 pins, 877 under 10 ps (20 ps between roots)
   cts_hold: round 1, 2835 buffers in front of 874 pins, 0 pins short of room
   cts_hold: round 2, 339 buffers in front of 339 pins, 0 pins short of room
   cts_hold: after the chains, 6 pins under their mode's target in some mode, 0 of them under 0
   4_cts func_hi setup_wns_ps -19.7 setup_tns_ps -464.3 hold_wns_ps 8.5
   4_cts func_lo setup_wns_ps 30.2 setup_tns_ps 0.0 hold_wns_ps 8.5
   4_cts shift setup_wns_ps 629.8 setup_tns_ps 0.0 hold_wns_ps -6.7
   check_floorplan: placed utilization 64.0%, core 172.10 x 86.13 um

In the shift view at FF on the estimate (``make shift-view-compare SHIFT_VIEW_SPEF=placement`` on
each tree database), the crossings that failed sign-off on r18 now have the margin that the
estimate's gap asks for: the rate switch's acknowledge synchronizer +25.9 ps, the configuration
shadow's request synchronizer +30.2 ps, ``shadow_set0[144]`` +26.4 ps and ``cfg_rdata`` +20.9 ps
at the least. The same reading of ``hold_t3``'s tree has 391 endpoints under 0 (worst -43.7 ps,
356 of them in the configuration shadow).

.. list-table::
   :header-rows: 1

   * - figure, r18's placement, estimate after the tree
     - hold_t3
     - hold_t4
     - hold_t5
   * - shift margin of the chains above the SDC (ps)
     - 10, old reading
     - 20
     - 20 between roots and at ports, 10 inside a root
   * - hold buffers from the repair
     - 1,768
     - 1,768
     - 1,768
   * - chain buffers
     - 1,867
     - 7,434
     - 3,174
   * - instances after the tree
     - 63,578
     - 69,145
     - 64,885
   * - utilization after the tree
     - 63.3%
     - 66.1%
     - 64.0%
   * - setup WNS, TNS ``func_hi`` (ps)
     - -19.7, -464.3
     - -19.7, -464.9
     - -19.7, -464.3
   * - setup WNS ``func_lo`` (ps)
     - +21.1
     - +30.2
     - +30.2
   * - hold WNS ``func_hi`` and ``func_lo`` (ps)
     - +8.5
     - +11.5
     - +8.5
   * - hold WNS ``shift``, flow's reading of the stage (ps)
     - +9.5 (old reading)
     - -6.7 (``clk_mc_out``), next +19.5
     - -6.7 (``clk_mc_out``), next +8.5
   * - shift view at FF: endpoints under 0, worst (ps)
     - 391, -43.7
     - 1, -6.5 (``clk_mc_out``)
     - 1, -6.5 (``clk_mc_out``)
   * - tree stage
     - 2,344 s (all processors)
     - 2,680 s (four processors)
     - 2,610 s (four processors)

The tree stage's figure for ``shift`` is the worst over both corners on the estimate, as
``make stage-timing`` reads it; in ``hold_t5`` the SRAM read address pins of the read and write
FIFOs follow ``clk_mc_out`` at +8.5 and +8.8 ps, inside one root and under the 10 ps target
after legalization. Global routing, detailed routing, extraction and sign-off were not run on
``hold_t4`` or ``hold_t5``, and the clock trees were not measured again (the tree is
``hold_t3``'s).

r18 routed
----------

r18's detailed routing in ``build/flow`` ended after ``hold_t2``, in 4 h 16 min on 14 threads.
``scripts/clock_tree_report.tcl`` on its routed database with the flow's extraction
(``6_final.odb``, ``6_final.spef``), at nominal delays, logs in ``build/hold_r18/routed``:

.. list-table::
   :header-rows: 1

   * - clock, mode
     - skew SS, FF (ps)
     - insertion SS, FF (ps)
     - on the estimate after the tree, skew and insertion SS (ps)
   * - ``clk_mc``, ``func_hi``
     - 72.9, 56.1
     - 380.5, 243.8
     - 73.8, 403.4
   * - ``clk_mc``, ``func_lo``
     - 72.0, 55.5
     - 385.6, 247.5
     - 73.1, 414.9
   * - ``clk_fab``
     - 52.4, 39.2
     - 235.2, 152.9
     - 58.1, 255.2

All are within the specification's limits, ``clk_mc``'s skew by 7 to 8 ps at the slow corner.
The extraction reads the skew within 1 ps of the estimate at the slow corner and 5 ps above it
at the fast one, and the insertion 23 to 29 ps below it. On that showing the trials' tree would
route at about 42 ps of skew and 370 ps of insertion (the three trials share it), which is not
measured.

The ``clk_mc`` figures of this table come from the clock report before its correction, which
added the mux path to register arrivals that already held it. Corrected, r18's routed design
reads 301.9 ps of insertion and 69.2 ps of skew at SS in ``func_hi`` (run record Clock
insertion).

Not run or not met
------------------

- The utilization after the tree, 63.3% in ``hold_t3`` and 64.0% in ``hold_t5``, stays above the
  floorplan check's 62%. In ``hold_t3`` it was over by 193 um2 of cells, its hold cells took
  265 um2, and at the SDC's own target the model still asked for 1,815 cells (132 um2), so hold
  alone cannot bring the block under 62%.
- ``func_lo`` insertion on the estimate is inside 400 ps by 4.7 ps. On the routed designs the
  extraction read the insertion lower than the estimate at the slow corner, by 11 to 14 ps on
  r15's and 23 to 29 ps on r18's (against r18's estimate after the tree).
- Before the shift view the tree stage's ``shift`` probe left the ``clk_mc`` registers and every
  register behind a gate untimed. With the test controls lifted after reading the constraints,
  as ``check_constraints.tcl`` did, ``hold_t3``'s database had 607 inputs under 0 ps in
  ``shift``, where the probe saw none. That lifted reading kept the ports' reference of the
  unlifted one and freed scan_en, so it was no sign-off figure. Both are replaced by the shift
  view (Shift view, above).
- In the shift view the estimate still reads sign-off's violators of r18 13.9 ps above the
  extraction at the median and 21.9 ps at 99% (largest 40.8 ps), mostly from the scan gate's
  branch of scan_clk's net, so 20 ps of margin in ``shift`` can leave a few crossings into
  ``clk_mc`` under 0 after routing. ``eco.tcl`` repairs the flow's SDC only and does not time
  ``shift``.
- ``clk_mc_out`` misses output hold in ``shift`` by 4.9 ps at FF on r18's routed design and gets
  no chain, since a delay would move the forwarded clock. ``hold_t5`` reads it at -6.7 ps on the
  estimate. Not fixed.
- The 10 ps more between roots go to every such input in ``shift``, whichever way the estimate
  errs there. On r18 it read the pass-through registers up to 83 ps below the extraction, so
  part of ``hold_t5``'s chains at the 280 pass-through inputs may not be needed. Not measured.
- ``make hold-causes`` now reads ``shift`` through the view but was not run again, so the causes
  above stay those of the old reading. ``make shift-view-compare`` was run at FF and SS only
  (sign-off's TT report was not compared). The placement checks in the view were run on r18's
  placement in ``shift`` and ``func_hi`` only (``build/hold_t4``), where ``shift`` now reads with
  no endpoint or register untimed.
- The shift view sets every clock gate's ENA and SE to don't-care. Where a gate's ENA is held
  at 1 and its SE at 0 (only the clock mux's scan gate), the second falling arc of the gate,
  whose condition is ``(!ENA * !SE)``, stays in too, which sign-off drops. It changes no figure
  on r18: the comparison agrees at every endpoint at FF and SS. TT was not compared.
- The analysis works at the fast corner only, on each input's worst path, and shares a cell
  that serves several inputs evenly among them. The model's cell of 14.6 ps is a mean: inside
  long chains a ``BUFx2_L`` gives 9.2 ps.
- ``HOLD_SLACK_MARGIN`` stays at 20 ps in ``flow/config.mk``, which the stages before the tree
  read without repairing hold, and ``flow/backend.mk`` sets 10 ps over it. Changing
  ``config.mk`` would have rebuilt synthesis and placement.
- The margin rests on r15's and r18's routed designs, both repaired to 20 ps. No design repaired
  to 10 ps has been routed, so the residue left to the repair on the routed design is not
  measured.
- Detailed routing, extraction and sign-off were not run on any trial, and global routing not on
  ``hold_t4`` and ``hold_t5``. Whether ``hold_t5``'s crossings into ``clk_mc`` and its
  ``cfg_rdata`` ports meet hold after routing is not known.
