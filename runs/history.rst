Run history
===========

Yerres-SCHED has had four releases. Each is the routed database of one run, judged by one
``make signoff`` from a fresh clone of the release commit, with every stage kept by content. The
block counts as signed off only when one ``make signoff`` ends in ``SIGNOFF PASS`` and every own
check passes, so none of the four is signed off. ``signoff run signoff/yerres_sched.toml
--release`` has never run. The run table and the records of single runs are in `Runs
<runs.rst>`__.

.. list-table::
   :header-rows: 1

   * - release
     - commit, tag
     - run, variant
     - sign-off command
     - own checks that fail
     - log excerpt
   * - 1.0
     - b9f4bd1, ``v1.0``
     - r18, base
     - ``SIGNOFF OPEN``, 24 passed, open on slack, clocks and electrical
     - outline (65.8% routed), ``clk_mc`` low pulse in ``func_hi``
     - `r18 release <r18_release.txt>`__
   * - 1.1
     - e486801, ``v1.1``
     - r19, base
     - ``SIGNOFF OPEN``, 26 passed, open on slack and electrical
     - outline, ``clk_mc`` pulse at the SS clock pins
     - `r19 release <r19_release.txt>`__
   * - 1.2
     - cabe8f7, ``v1.2``
     - r25, eco
     - ``SIGNOFF OPEN``, 27 passed, open on electrical (one pin)
     - outline, ``clk_mc`` pulse at the SS clock pins
     - `r25 release <r25_release.txt>`__
   * - 1.3
     - e562750, ``v1.3``
     - r26, trim
     - ``SIGNOFF PASS``, 28 passed
     - outline, ``clk_mc`` pulse at the SS clock pins, and ``check-views`` in the order of that run
     - `r26 release <r26_release.txt>`__

Release 1.3, run r26
--------------------

r26 is the main branch's flow built from an empty build area on a new build machine. Synthesis to
the routed base variant took 2 h 57 min (``make final`` at commit 8519e91, 10,601 s, of which the
clock tree 2,466 s and detailed routing 6,869 s at 14 threads), the ECO stage 2 h 7 min (7,606 s at
6 threads) and the trim stage 7 minutes (444 s). The routed base variant is r19's and r25's.

The ECO ends with the slew pass, which puts a buffer at the driver of each net that its probes
still find with a pin over the slew limit. Before its first route attempt it removes the wires of
the one scan-enable net at which every ECO route from r19 to r25 stopped with DRT-1231, and r26
routed clean in the first attempt. The routed eco variant had no pin over the slew limit, but the
sign-off command read ``func_hi`` at SS -4.9 ps on three endpoints and ended in ``SIGNOFF FAIL``
(`r26 eco variant log excerpt <r26_eco.txt>`__). The trim stage (``make trim``) then gave 13 logic
cells on those paths their SLVT twins. The twins have the same outline and pins, so no cell or
wire moved, and the stage's check on the new extraction read +5.6 ps with every other mode and
corner unchanged (run record ECO stage, Run r26).

The release run was one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
e562750, with ``build/`` linked to r26's build area and an empty ``HOME``. It kept every stage by
content, ran every check of the sign-off command on the trim variant and every own check, and
built the hand-off views. The trim stage that it kept had run in the main checkout at commit
d6c0d0b, whose flow files equal e562750's.

The sign-off command ended in ``SIGNOFF PASS``. Setup and hold pass in all three modes at all
three corners (``func_hi`` at SS +5.6 ps, ``func_lo`` +48.1 ps, least hold +5.2 ps on the output
hold of ``cfg_rdata[12]`` in ``shift`` at FF and +9.0 ps in the functional modes), and no pin is
over the slew or load limit. Function, logic, layout and decks pass: all twelve testbench runs,
coverage, mutants, gate-level simulation of the routed netlist, equivalence, crossings, structure,
routing, DRC, LVS, power, static IR drop, the clock tree, the constraints of the three modes, and
the lock check against the specification's limits.

Of the own checks, the scan flush, the four-state reset simulation and its mutant run, the SLVT
share, the skew and insertion of the clock trees in both functional modes at both corners, the
``cmd_`` and ``tag_`` window at ``clk_mc_out``, and the latency and rate-switch runs pass. The
routed utilization (66.3%) and the shortest ``clk_mc`` pulse at the SS clock pins in ``func_hi``
(596.5 ps high and 598.7 ps low against 600 ps) fail, as on r19 and r25, and both are listed in
``signoff/pending`` with their attempts. ``check-views`` ran beside the sign-off command and
failed, because the command's extraction that it compares was not yet written. Run again in the
same clone after the command, it passed. From commit 548fbb4, ``make signoff`` runs
``check-views`` after the command, and that order has not yet run in a full ``make signoff``.
``make signoff`` ended with ``Error 1``.

Releases 1.0 to 1.2
-------------------

Release 1.2 is run r25, judged on its eco variant. Setup and hold were met, and one pin was over
the slew limit (``SIGNOFF OPEN``). Release 1.1 is run r19, judged on its base variant. It missed
setup by 69.1 ps at SS in ``func_hi``, hold by 6.0 ps at FF in the functional modes and by
16.0 ps in ``shift``, and the output hold of ``clk_mc_out`` in ``shift`` by 11.8 ps, and 17 pins
exceeded the slew limit. Release 1.0 is run r18, which missed setup by 112.7 ps in ``func_hi``
and 11.9 ps in ``func_lo``, hold by 58.9 ps in ``shift``, the slew limit at 581 pins and the clock
slew at 8 register clock pins.

From r19 to r25
---------------

r19 carries every change that r18 could not take without a new layout:

- the register stage between the fabric ports and the SRAMs of the FIFOs
- the clock mux's output stage of inverters and a NAND3
- the tree stage's 10 ps hold margin, with SRAM clock pins on buffers of their own and ``shift``
  judged as sign-off times it
- electrical repair after the gate clones
- timing after global routing on the router's corrected parasitics

It used 2,006 hold buffers against r18's 5,575, reached global routing with no overflow at
-34.5 ps in ``func_hi``, and routed with no violation in 2 h 21 min at 14 threads (run record r19).
r20, a tree trial with the mux cells and the gate trim on SLVT, read 71.7 ps worse at global
routing and was not routed. The tree stage is back on r19's settings.

r21 is r19 with ``clk_mc_out`` defined as a generated clock of ``scan_clk`` in ``shift``, as the
functional modes define it. On r19 that constraint clears the three output hold misses in
``shift``, leaves the constraint checks passing (run record r19, Forwarded clock in shift), and
takes away the path on which the ECO stage's check failed. The constraints are an input of every
stage, so the change needs a database of its own. r21 was built in ``build/r21`` with the flow of
the main branch. Its routed layout equals r19's: the DEF line for line, the netlist, and the GDS
apart from its time stamps. The sign-off command on it ends in ``SIGNOFF OPEN`` with 27 checks
passed. The three output hold misses at ``clk_mc_out`` are gone, and every other miss reads as on
r19 (run record r21).

The ECO stage on r21 ended at -53.6 ps with its own check passing. Three further runs of it on
copies of r21 (r22 to r24) keep the extraction of touched nets that still connect the same cells,
leave the pins as they are after the first dropped setup step, and take up to ten setup steps.
r24 reads ``func_hi`` at SS +0.6 ps routed and extracted (+5.0 ps on the probes of its passes),
every hold met and one net over the slew limit, with its own check passing (run record ECO stage).
From r24 to r25 ``make signoff`` judged the eco variant, and from r26 on it judges the trim
variant. r25 is the same flow built from an empty build area on a new build machine, the ECO
included, and repeats r24.

The block is one flat level, so its flat timing is the level's own timing, and no separate flat
analysis across a hierarchy exists.

RTL freeze
----------

The RTL is frozen at commit edee70a. The last change before it came from the four-state reset
simulation, after which the clock mux is reset from the pins at power-on. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

One such change shortens the logic from the refresh urgency to the state updates, for the sign-off
setup miss of r15. The pick hands the bank timers and the refresh one bank vector per command type
instead of the encoded opcode and bank, and each queue compares its links with both class winners.
Every register keeps its next-state function, which ``make rtl-equiv`` proves against fcdf330, and
``make logic-timing`` gives the logic depth (run record Pick depth).

A second change puts a ``clk_fab`` flop between every fabric port and the FIFO SRAMs, for the setup
miss of r18 from the fabric write port into the write FIFO's SRAM (run record Port stage). After
its design review, the egress FIFOs take every word read into a flop at the next edge or read it
again, for SRAM models that leave the read data unknown after an edge without a read, as the kit's
do. A fabric reset order was added in which no port opens in front of logic in reset. The FIFOs and
the reset control are then not cycle-equivalent with the frozen RTL, so ``make rtl-equiv`` cuts
them out and proves every other register and port. ``make logic-timing`` fails on any path that
joins a port and an SRAM pin without a flop between them.

A third change, at commit 62d251c, repairs six faults that simulation at the ports found in
release 1.3, each named with its failing test in that commit: the clock mux and the controller
reset, the switch request across a controller reset, the activate order for aged misses, the
transfer busy bit after ``APPLY``, and the bank timers' start after a controller reset. The mux no
longer has a reset and is initialized by a ``clk_cfg`` delay line once ``rst_mc_n`` and
``rst_cfg_n`` have both been low for 35 ns, which ``reset-xcheck`` checks in four states and
``reset-xcheck-mutant`` shows failing without. The repairs change next-state functions, so
``make rtl-equiv`` against fcdf330 no longer holds and was not run on them. Their logic depth is in
run record r29, where the first form of the timers' start lost about 230 ps of logic slack.

The first layout of the repaired RTL (r29) routed clean, but its placement failed the floorplan
check on the read queue's payload SRAM, whose write data from the read-request FIFO was placed
behind its pin edge. The floorplan then moved that SRAM under the read-request FIFO with its pins
east (commit 0246b9c), and r30 is that floorplan on the repaired RTL (run records r29 and r30).

A fourth change, at commit 3cfa380, mends a hang that the aged-miss turns of 62d251c brought in:
with RFM thresholds down to 2, banks repeated activates that no column command used and the block
stopped serving requests. The bench's refresh run now ends with four phases of full queues at small
RFM thresholds and at a short refresh interval, and fails on 62d251c. The layout was not built
again. The flow keeps synthesizing the RTL of 62d251c for it (``LAYOUT_RTL``), and a logic ECO
(``make patch``) brings r30's routed trim variant to the checkout's RTL, whose synthesis
(``make reference``) the sign-off command proves it equal to. Three patches routed clean and
failed the stage's timing check, each on nets that the incremental global route took again: r31 on
flop outputs that it read directly (-238.6 ps in ``func_hi`` at SS), r32 on outputs that lost the
old term as a load (-153.7 ps), and r33 on a buffered ``aged`` net that gained the new term
(-100.2 ps). r34 had no slew miss and read -30.9 ps at 24 endpoints, where the new term itself
costs more than the ageing compare leaves (run records r31 to r34). r35 is r34's patch with the
trim stage's threshold-voltage swap on the paths under the setup margin (``make logic``, 83 cells
to SLVT, +5.7 ps) and one net routed again off an M5 corner-spacing break that sign-off's routing
check found on the patch. Sign-off's gate-level runs of the refresh run also failed in its third
phase, which began with the activation counts that the second left; the phases now start with the
counts paid down (run record r35).

r30 and r35 read the shortest ``clk_mc`` pulse 1.2 ps shorter than release 1.3 (595.3 ps low in
``func_hi`` at SS, against 596.5 ps high on r26). Traced edge by edge, the fall reached the mux
output 4.0 ps ahead of the rise (6.9 ps on r26), and each tree buffer below it took the fall 1.4
to 2.5 ps later again, so that every clock pin's low pulse was shorter than its high. r36 changes
four cells of the ``clk_mc`` root on the routed logic variant (``make pulse``): the ``clk_hi`` port
buffer to BUFx6f, the mux's ``clk_hi`` inverter to INVx6 on SLVT and one buffer near the top of each
tree branch to BUFx12f. The mux output's fall now comes 9.9 ps ahead of its rise, and the pulse
check reads 601.5 ps high and 601.3 ps low (run record r36).

The outline that 54% utilization gives at freeze is a core of 172.098 x 86.130 um and a die of
176.418 x 90.450 um (specification, Sizes), and the floorplan check holds the flow to it.

Figures of earlier runs
-----------------------

The README gives the figures of r36, run record r35 those of r35, run record r30 those of r30, and Targets of release 1.3 in
full those of r26. The same targets read as follows on the earlier releases and on r26 before the
trim, all from the sign-off command except where a row names an own check.

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
     - r25
     - r26, eco variant
     - r26, trim variant
   * - ``func_hi`` setup at SS (ps)
     - -112.7
     - -69.1 on 492 endpoints
     - +0.6
     - -4.9 on 3 endpoints (TNS -6.8)
     - +5.6
   * - least hold (ps)
     - -58.9 in ``shift``
     - -16.0 in ``shift``, -6.0 functional at FF
     - met
     - met
     - +5.2 in ``shift`` at FF
   * - pins over the slew limit
     - 581
     - 17
     - 1 (330.0 ps against 320 ps)
     - 0
     - 0
   * - routed utilization, own outline check
     - 65.8%
     - 65.9%
     - 66.3%
     - 66.3%
     - 66.3%

r15 had 1,351 pins over the slew limit and 64.8% routed utilization. The static IR-drop figures of
the README (2.75% on ``VDD``, 2.29% on ``VSS``) were read on r25. On r26 the IR check passes, and
its figures were not read. The bench throughput, coverage, mutant, crossing, structure,
gate-level and clock-pin slew figures were read on r19 and not read again, although the checks pass
on r26. In r26 ``func_hi`` at SS reads +203.6 ps at TT and +288.1 ps at FF, and hold +14.1 ps at TT
and +15.9 ps at SS in the functional modes.

Open items and past attempts
----------------------------

Setup margin
~~~~~~~~~~~~

The ECO stage and the trim close setup and hold on r26. ``func_hi`` at SS goes from -69.1 ps on
the routed base variant to -4.9 ps after the ECO (TNS from -12.2 ns to -6.8 ps) and +5.6 ps after
the trim, and hold in every mode and corner to +5.2 ps or more. The margin is thin. The ECO's
passes read +5.0 ps on the placement estimate of the nets they touched, and the extraction after
their route read 4.4 ps less on r25 and 9.9 ps less on r26, whose one extra buffer changed the
route. The trim needs no route, so its figure is the extraction's. The base variant alone still
misses by 69.1 ps (r19, r21, r25, r26), where timing after global routing on the router's
corrected parasitics read -34.5 ps (run record Estimate correlation). Repair on that reading is
written but left off (``GRT_REPAIR``). r28, on the moved issued-command SRAM, reads -34.4 ps at global routing.

ECO route
~~~~~~~~~

Every ECO run from r19 to r25 stopped its first detailed route with DRT-1231 at the scan-enable
pin of ``u_rate_switch.timing[11]``, on a net that it did not touch, and routed clean only in the
second attempt, which cost 31 to 36 minutes (run record ECO stage). From r26 that net loses its
wires before the first attempt (a fixed list of pins), and r26 routed clean at once. On r28's
routed database, before any edit, a new session's pin access left 19 of 235,080 wire landings off
every access point of their pins, in gcells without one, which is the condition under which a
worker stops with DRT-1231. From r28 the ECO's route finds such nets by that query and unroutes
them before its first attempt, in place of the list (run record r28, ECO route). No ECO has run
with it yet.

Forwarded clock in shift
~~~~~~~~~~~~~~~~~~~~~~~~

``clk_mc_out`` is a generated clock of ``scan_clk`` in ``shift`` from r21 on, as in the functional
modes, so its output hold is no longer a data check there (run record r19, Forwarded clock in
shift).

Shortest clk_mc pulse
~~~~~~~~~~~~~~~~~~~~~

r36 is the first layout whose ``clk_mc`` pulses meet the specification's 600 ps at every clock
pin: 601.5 ps high and 601.3 ps low in ``func_hi`` at SS, with four cells of the ``clk_mc`` root
changed on the routed logic variant (run record r36). Up to r35 the check failed in ``func_hi`` at
SS: 596.5 ps high and 598.7 ps low on r19, r25 and r26 (release 1.3), 606.7 and 595.3 ps on r30 and
r35. FF and ``func_lo`` passed on all of them. The half period of ``clk_hi`` leaves 25 ps for the mux
and the tree. Below its first buffer each BUFx12 level delays the fall 1.4 to 2.5 ps more than the rise, the
clock gates delay the rise more, and the early and late arrivals at one pin part by about 20 ps on
each edge, so the two pulses at a pin add up to 1,205.0 to 1,215.8 ps on r36 and the margin is 1.3
ps. r18 with the OR3 output reached 544.5 ps low. With the mux cells and the gate trim on SLVT, the
trial tree_t1 read 602.7 ps high and 599.3 ps low on the estimate, but r20 built from it lost
71.7 ps of setup at global routing (run record Clock insertion). On r28's placement, every clk_mc
gate on ``ICGx5_SL`` with the mux output stage on SLVT and the tree's buffers on ``BUFx12f_SL`` read
596.9 to 601.1 ps high and 601.6 to 603.6 ps low on the estimate, and the early clones cost 31.6 ps
of setup at global routing (run record r28). The zero-delay simulations of the RTL and the routed
netlist see 625 ps, and the handover with delays is checked by neither (specification, Rate
switch).

Electrical rules
~~~~~~~~~~~~~~~~

The electrical rules pass on r26. The ECO's slew pass buffers the one net (``_04729_``, from the QN
of ``u_wrq.linked[21]``) that stayed over the 320 ps slew limit on r22 to r25 (330.0 ps). The
electrical pass times that net on the placement estimate, which reads it under the limit, and its
driver is a scan flop that the repair may not resize. r19's base variant had 17 pins over the
limit, r18 581 and r15 1,351.

Utilization and the outline check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own outline check fails the routed utilization against its 62%: 66.3% with the ECO and the
trim on r26 and with the ECO on r25, 65.9% on r19's base variant, 64.8% on r15 and 65.8% on r18.
It also finds the logic on the pins of ``u_fifo_iss.u_sram.u_macro`` centred behind its pin edge
(x 123.6 um). With the port stage and the fixes from its review, the floorplan on the outline fixed
at freeze reaches 55.3% utilization, inside the floorplan check's 54% +- 2 (``make floorplan
AREA=rtl_area2``, run record Port stage). r19 placed this RTL at 61.1%, and 2,006 hold buffers,
3,584 chain buffers and the tree took it to 65.9%. The ECO's 407 buffers add 0.4 points.

Hold buffers
~~~~~~~~~~~~

Repair after the tree inserted about 6,400 hold buffers up to r14, mostly on scan inputs that take
the previous flop's output directly, with the flow's 20 ps hold margin. With a margin of 10 ps
after the tree, taken from the gap between the estimate and the extraction of r15 and r18, SRAM
clock pins on tree buffers of their own and the gate clones trimmed to their tree, r19 needed
2,006 hold buffers (r18 5,575) and 3,584 chain buffers (run record hold_t1 to hold_t5).

Clock mux gates in scan
~~~~~~~~~~~~~~~~~~~~~~~

Scan insertion tied the test enable of the clock mux's three gates to ``scan_en`` up to r14, which
let ``clk_hi`` and ``clk_lo`` through the mux in shift. ``signoff`` gatesim found it on r13's tree
netlist, r14 retied them after the tree, and from r15 on scan insertion leaves them low.

r13's tree left the clock pin of one gate clone unconnected (three ``u_wrq.stamp`` flops without a
clock). The flow reconnects such a gate to the nearest leaf of its root since commit 8be610b, and
the crossings, structure, equivalence and RTL checks pass on r14's tree database (run records r13
and r14).

Pass-through band
~~~~~~~~~~~~~~~~~

The M4 and M6 routing band of the pass-through is not reserved. A global-routing adjustment over
the band made the router report M4 at five times its real shortage (r08), and OpenROAD has no
per-net layer rule that binds the bus to its tracks. The two pipeline stages are placed in fixed
columns at the west and east edges, and the floorplan check holds every bit's pin at the same
height on both edges.

Routability-driven placement is off to keep CI near its time. r15's global routing overflowed
beside the west pass-through pins at layer reductions of 0.45, 0.35 and 0.2 and routed with 0.40,
0.30 and 0.15 (run record r15). In r15 and r18, 120 of the pass-through's stage 2 flops stood
beside those pins instead of at the east edge. The placement corrects this from commit 5cdf8f9,
and the floorplan check now fails on it. The bus keeps to its band, mostly on M6, and leaves the
queues' tracks alone (run record Pass-through band).

Constraints and the pick
~~~~~~~~~~~~~~~~~~~~~~~~

The specification's limits give port budgets in ``shift`` only for the scan ports. The project's
own sign-off configuration gives the functional ports the scan budget (3 ns against ``scan_clk``)
in ``shift``.

The pick bounds the wait of a read by neither a limit nor an age while the write queue holds
between its watermarks and writes keep hitting (specification, Known limits of the pick).

Size
~~~~

The size is 10% above the planned 50,000 instances at synthesis at the smallest accepted
``QUEUE_DEPTH`` with the port stage (54,896 cells), and 32% above after the hold buffers, the
chains and the ECO (65,929 instances routed, r26).

Resets
~~~~~~

A register-domain reset that lands between the shadow transfer request and its capture in
``clk_mc`` can load a mix of old and reset values into the shadows. This is a reset-domain
crossing, which the crossings check does not judge, and no bench run aims at that window.

Surviving mutants
~~~~~~~~~~~~~~~~~

Two mutants of the current draw survive the sign-off bench, each only in test mode. The first ties
the ``test_mode`` input of the root test mux of the clock mux's ``clk_hi`` synchronizers to 0, so in
test mode those synchronizers are clocked by ``clk_hi`` and ``scan_clk`` together. The second ties
the inverted ``test_mode`` term of the synchronizer that brings the controller reset into ``clk_cfg`` to 1, so
that this reset is no longer held off in test mode. Port traces of the ``test_mode`` run with and
without each were the same, so no bench check catches them and neither has a test.

A fault of one line outside the draw, the pick's egress reserve taken as greater or equal, passed
every bench run: the bench's bound on the records owed was 36, above the FIFO's 34, and no stall
ran at one column command every cycle. The ``directed`` run now stalls each egress port under row
hits at the column rate, with tCCD_L and tCCD_S at 1 cycle too, and the bound is 34. The fault fails it, and
``make bench-faults`` keeps it as a case (run record Bench faults).

Benches
~~~~~~~

The test-mode run of the bench first ran on a netlist with scan chains in ``signoff`` gatesim on
r14's tree netlist. It failed twice on the bench's own checks, which judged the register and record
ports between the end of shift and the power-on reset that follows. The interface now states that
outputs mean nothing until that reset. With the checks held off until the reset (commits b20cf46
and 98410cd), ``signoff`` gatesim passed all 24 items on that netlist.

A gate-level run of the bench in Verilator with the kit's Verilog cell models failed at once on the
placed netlist (``fab_iss_record`` read as zero). The kit's scan-flop models take their function
from delayed copies of the inputs that only a ``specify`` block drives, which is the likely cause
and is not confirmed. The own scripts use their own flop models (``tb/gate_cells.v``), and
``signoff`` gatesim uses models from Liberty.

The FIFO bench (``make fifo-bench``) runs in two states, so an unknown SRAM output is a random word
found by the data compare and not an X. Its clocks are exact, with two-flop synchronizers that
never resolve late. It follows the output and skid registers cycle by cycle as the specification
describes them (run record FIFO bench).

SRAM views
~~~~~~~~~~

Timing that rests on the SRAMs uses their typical-only views with a 10% derate, so it is an
estimate. The SRAMs have no layout in the kit, so their cells are empty in the GDS.

Hand-off views
~~~~~~~~~~~~~~

The hand-off views (``make views``) ran on the routed databases of r15, r18, r19, r25 and r26
(r18, r19, r25 and r26 in their release runs). In r26's release run the views check ran beside the
sign-off command, failed on its extraction not yet written, and passed when run again after it.
Their timing models carry no on-chip variation and only the latest clock-to-output of each output,
which the top's hold check reads up to 246.0 ps late (`Integration notes
<../doc/integration.rst>`__, Timing models).

Targets of release 1.3 in full
------------------------------

The README's table is a short form of this one. Figures come from the run named in each row. r26
is the flow run on the RTL of commit 003c279 (the port stage with the fixes from its review and the
clock mux output stage) with the flow of commit e562750, the ECO and the trim included, judged on
the trim variant by ``make signoff`` at release 1.3 (commit e562750, ``runs/signoff.csv``,
`r26 release <r26_release.txt>`__). Its routed base variant is r19's and r25's. r19 is release
1.1 (commit e486801, `r19 release <r19_release.txt>`__), and a row that names r19 was not
measured again. Bench figures come from ``make bench-targets`` and the sign-off command's bench in
that run.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
     - state
   * - Setup at SS, ``func_hi``
     - 0 at sign-off
     - +5.6 ps, from ``u_bank_timers.last_bank[3]`` into ``u_refresh.g_bank[6].activations[3]`` (+203.6 ps at TT, +288.1 ps at FF); the eco variant -4.9 ps on 3 endpoints, r19's base variant -69.1 ps on 492
     - r26, ``signoff`` slack
     - met
   * - Setup at SS, ``func_lo``
     - 0 at sign-off
     - +48.1 ps
     - r26, ``signoff`` slack
     - met
   * - Setup at SS, ``shift``
     - 0 at sign-off
     - +686.3 ps
     - r26, ``signoff`` slack
     - met
   * - Hold at SS and FF, every mode
     - 0 at sign-off
     - +9.0 ps at FF, +14.1 ps at TT and +15.9 ps at SS in ``func_hi`` and ``func_lo``; in ``shift`` +5.2 ps at FF (output hold of ``cfg_rdata[12]``); r19's base variant missed by 16.0 ps
     - r26, ``signoff`` slack
     - met
   * - Setup uncertainty 3% of each period, hold 10 ps; port budgets; drivers and loads
     - as the specification's limits
     - ``sdc``, ``constrained`` and ``exceptions`` pass
     - r26, ``signoff``
     - met
   * - ``clk_mc`` skew and insertion from the pin, ``func_hi`` and ``func_lo``
     - 80 ps, 400 ps
     - skew 64.1 and 63.1 ps, insertion 309.8 and 313.8 ps at the slow corner, 51.1 and 50.3 ps, 195.5 and 198.2 ps at the fast one, extracted parasitics, nominal delays
     - r26, ``make check-clock-tree``
     - met
   * - ``clk_fab`` skew and insertion
     - 80 ps, 350 ps
     - 65.0 ps, 259.8 ps at the slow corner, 37.9 ps, 157.9 ps at the fast one, extracted parasitics
     - r26, ``make check-clock-tree``
     - met
   * - Clock-pin slew
     - 60 ps at TT
     - 55.2 ps at most; port registers within the clock check's limits
     - r19, ``signoff`` clocks
     - met
   * - SLVT share of instances
     - at most 25%
     - 16.1% of 65,929 instances of the routed design (10,597 SLVT)
     - r26, ``make check-cells``
     - met
   * - Static IR drop per rail
     - at most 3%
     - 2.75% worst (19.2 mV) on ``VDD``, 2.29% on ``VSS``, static, fed at the 64 expected SoC M8 crossings of each rail
     - r25, ``signoff`` ir (r26: ir passes, its figures were not read)
     - met
   * - Idle latency, fabric port to ``cmd_valid``
     - 2 ``clk_fab`` + 8 ``clk_mc`` (12 ns ``func_hi``, 22 ns ``func_lo``)
     - 8.217 ns and 15.163 ns, the worst over the phase sweep
     - ``make bench-targets``
     - met on RTL
   * - Rate switch: 100 switches under the workload
     - within 40,000 cycles
     - 13,318 ``clk_lo`` cycles
     - ``make bench-targets``
     - met on RTL
   * - Rate switch: shortest ``clk_mc`` pulse
     - 600 ps
     - 625 ps, high and low, with zero delay on the RTL and the routed netlist. With delays at SS in ``func_hi``, the mux output gives 609.7 ps high and 622.6 ps low and ``clk_mc_out`` 609.0 and 606.4 ps, and the shortest pulses at the clock pins are 596.5 ps high and 598.7 ps low; FF and ``func_lo`` pass (611.3 ps at least at FF)
     - bench, every run; r26, ``make check-clock-pulse`` (as r19 and r25)
     - open, ``func_hi`` at SS clock pins
   * - ``cmd_`` and ``tag_`` at the port against the ``clk_mc_out`` rise
     - settled 40% of the period before the next rise (500 ps, 1,000 ps), stable after the launching rise
     - setup margin 515.3 ps and hold margin 83.4 ps at SS, 604.8 and 41.9 ps at FF in ``func_hi``, with derates and uncertainty
     - r26, ``make check-command-window``
     - met
   * - Rate switch: first command in the new mode after the last precharge
     - 64 ``clk_lo`` cycles
     - 19 ``clk_lo`` cycles, worst of 100 (20 in the sign-off command's bench)
     - ``make bench-targets``
     - met on RTL
   * - Rate switch: nothing lost or reordered within an ID, re-keyed entries to their new bank
     - none lost
     - none lost or reordered
     - ``make bench-targets``
     - met on RTL
   * - Column commands, row hits over bank groups, ``func_hi``
     - one per two ``clk_mc`` cycles (500 per 1,000)
     - 500 per 1,000
     - r19, ``signoff`` bench ``+test=workload``
     - met on RTL
   * - Ingress, 32-request burst per direction, both modes
     - one per ``clk_fab`` cycle (1,000 per 1,000)
     - 1,000 per 1,000
     - r19, ``signoff`` bench ``+test=burst``
     - met on RTL
   * - Size
     - about 50,000 instances; ``QUEUE_DEPTH`` 24 to 48
     - 54,896 cells synthesized; 65,929 instances in the routed design with the ECO, taps and fill aside
     - r26
     - 10% over at synthesis, 32% routed
   * - Outline and utilization
     - 2:1, 54% at the start
     - 172.10 x 86.13 um core (die 176.418 x 90.450 um, 15,957 um2), 55.3% at floorplan, 66.3% routed with the ECO and the trim against the floorplan check's 62%; the logic of ``u_fifo_iss.u_sram.u_macro`` centres behind its pin edge (x 123.6 um)
     - r26, ``make check-outline``, ``signoff`` goals
     - open, routed utilization
   * - Scan: 16 balanced chains, every functional flop on one, shift flush
     - 16 chains
     - 16 chains of 498 and 499 flops, 7,980 scan flops, 4 lockup latches; flush passes on the routed netlist
     - r26, ``make scan-flush``
     - met
   * - No control output unknown after reset (four-state)
     - none
     - 13 outputs known from 120 ns to 2 us after power-on and each reset alone
     - r26, ``make reset-xcheck`` on the routed netlist
     - met
   * - Coverage of lines and branches
     - 90%
     - 99.58% of lines, 98.30% of branches, no exclusion
     - r19, ``signoff`` coverage
     - met
   * - Mutants caught
     - 26 of 30 and 14 of 20
     - 28 of 30 and 20 of 20
     - r19, ``signoff`` mutants
     - met
   * - Crossings and netlist structure
     - every crossing listed with its scheme
     - 17 crossing items and 7 structure items pass; equivalence with the synthesized netlist and the RTL passes
     - r19, ``signoff`` crossings, structure, equiv and rtl on the routed database
     - met
   * - Gate-level simulation
     - every bench run on the synthesized and the final netlist
     - 24 of 24 (twelve runs on each netlist)
     - r19, ``signoff`` gatesim on the routed netlist
     - met
   * - Global and detailed routing
     - no overflow, no violation
     - global routing without overflow; detailed routing clean (1 h 54 min at 14 threads), and the ECO's route clean in its first attempt (54 min at 6 threads); 593,359 um of wire
     - r26
     - met
   * - DRC, LVS, routing, power
     - the ``signoff`` checks
     - DRC, LVS (the GDS traced to the cells' pins, since the kit has no LVS deck) and routing pass, 57.3 mW at TT on the workload run
     - r26, ``signoff``
     - met
   * - Electrical rules
     - the specification's limits
     - no pin over the slew or load limit in any mode (r25: 1 pin at 330.0 ps against 320 ps; r19's base variant 17 pins), every port buffered
     - r26, ``signoff`` electrical
     - met
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC, pin order
     - every view written; the standalone constraints check passes on the three modes and fails on each of four bad inputs
     - r26, ``make check-views``
     - met
   * - Antennas
     - the kit's rules
     - the kit has no antenna rules (``signoff`` N/A); the flow's own check finds no violation
     - r15
     - not judged by ``signoff``

Make targets
------------

The README lists the main commands. This table gives every target with its details, the study
targets and the self-tests among them. A ``-bad`` or ``-fails`` target runs a check on an input
that the check must reject, and passes only if the check fails.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make ci``
     - the test command, which ``.ci/run`` calls (11.9 minutes from a fresh clone with an empty build and an empty ``HOME`` on this machine, at commit bfd89cc, beside a detailed routing run): the FIFO bench (``make fifo-bench``), ``signoff run --only lock,design,bench,coverage,mutants``, the flow through placement without the setup repair (``flow/place_quick.tcl``) with its checks, ``signoff run --early`` on the placed database, and the floorplan check
   * - ``make``
     - the flow through placement
   * - ``make final``
     - the flow through clock tree, routing, fill and GDS (``make cts``, ``grt``, ``route`` stop earlier)
   * - ``make eco``
     - timing repair on the routed database in passes that no mode and corner may lose slack by, with incremental routing, written as the ``eco`` variant and judged against the base variant on its own extraction (run record ECO stage)
   * - ``make trim``
     - the threshold-voltage trim of the routed eco variant: each LVT or RVT logic cell on the worst path of a ``func_hi`` endpoint under the 5 ps setup margin at SS gets its SLVT twin, with no cell or wire moved, written as the ``trim`` variant and judged against the eco variant by the ECO's check (``flow/trim.tcl``, run record ECO stage, Run r26)
   * - ``make reference``, ``make patch``, ``make logic``
     - the synthesis of the checkout's RTL; the logic ECO that brings the routed trim variant (RTL of ``LAYOUT_RTL``) to it, placed, routed incrementally and extracted as the ``patch`` variant (``flow/eco_logic.tcl``); and the trim of that variant with ``flow/trim.tcl``, the reroutes of ``flow/eco_fix.txt`` and the ECO's check against the trim variant, written as the ``logic`` variant (run record r35)
   * - ``make pulse``
     - the ``clk_mc`` pulse ECO on the routed logic variant: the cells of ``flow/eco_pulse.txt`` take their new cells, legalization moves only them, their nets are routed again, and the result is extracted and judged against the logic variant by the ECO's check, written as the ``pulse`` variant (``flow/eco_pulse.tcl``, run record r36)
   * - ``make eco-check-fails``
     - the ECO's final check on a baseline made better than the result, which must fail
   * - ``make signoff``
     - the whole ``signoff`` run on the routed design (by default ``VARIANT=pulse``, which runs every stage through the pulse stage first and signs the pulse variant against the synthesis of the checkout's RTL, as ``VARIANT=logic`` does the logic variant; ``VARIANT=trim`` or ``eco`` signs those variants against the layout's own synthesis), then the own checks: cell flavours (``check-cells``), outline (``check-outline``), clock insertion and skew in both functional modes at both corners (``check-clock-tree``), ``clk_mc`` pulse widths (``check-clock-pulse``), the ``cmd_`` and ``tag_`` window against ``clk_mc_out`` (``check-command-window``), scan flush (``scan-flush``), four-state reset simulation (``reset-xcheck``) and its run on a mutant that holds off the clock mux initialization (``reset-xcheck-mutant``), the latency and rate-switch runs (``bench-targets``), and, after the sign-off command, whose extraction it compares, the hand-off views with the constraint check's run on bad inputs (``check-views``)
   * - ``make views``
     - the hand-off views of the routed design in ``build/views``, with the check of their constraints in OpenSTA alone (Integration notes, Hand-off views)
   * - ``make views-sdc-bad``
     - the constraint check of the views on four bad inputs, which passes only if the check fails on each
   * - ``make bench``
     - every testbench run, outside ``signoff``
   * - ``make bench-bad``
     - the bench on the RTL before the port stage's review (93a17c7), which passes only if ``random``, ``directed`` and ``reset_fab`` fail there
   * - ``make fifo-bench``
     - the FIFO's own bench (``tb/cdc_fifo_tb.sv``) on a request FIFO and a record FIFO, 32 runs at four clock ratios, about 20 seconds with the build
   * - ``make fifo-bench-bad``
     - the FIFO bench on nine copies of the FIFO, each with one fault from ``tests/cases/fifo_faults``, which passes only if every run fails on every copy (about 90 seconds)
   * - ``make bench-faults``
     - the bench on copies of the RTL with one fault each from ``tests/cases/bench_faults``, whose header names the file and the runs that must fail; passes only if every named run fails on every copy, and fails on a fault that no longer applies or names no file or run (about 2.5 minutes a fault, with the build)
   * - ``make rtl-equiv``
     - equivalence of the RTL with the frozen RTL of commit fcdf330 at every register and port outside the FIFOs and the reset control, which are cut out (``scripts/rtl_equiv.sh``, about 10 minutes)
   * - ``make logic-timing``
     - setup of the synthesized netlist at SS in ``func_hi`` with ideal clocks and no wires, and the worst arrival from the refresh urgency into each unit (``scripts/logic_timing.tcl``)
   * - ``make model``
     - both Murphi models (outside CI)
   * - ``make estimate-correlation CORRELATION_RUN=r15``
     - the 20 worst ``func_hi`` endpoints of a routed run under the placement estimate, the global router's parasitics with and without the corrected resistance and the extraction, net by net (``scripts/estimate_correlation.tcl``)
   * - ``make pass-through-tracks TRACKS_RUN=r15``
     - the layers and tracks of the pass-through bus and the use of the horizontal tracks in and below its band, routed and globally routed (``scripts/pass_through_tracks.tcl``)
   * - ``make estimate-slew SLEW_STAGE=4_cts``
     - the input pins over the slew limit on the placement estimate of one stage's database, ``func_hi`` at SS (``scripts/estimate_slew.tcl``)
   * - ``make hold-causes HOLD_MARGIN=10 HOLD_SHIFT_MARGIN=20``
     - the tree stage's hold and chain buffers by cause (run record hold_t1 to hold_t5)
   * - ``make shift-view-compare``, ``make shift-view-bad``
     - shift hold of a routed database in the flow's shift view against sign-off's timing of it, endpoint by endpoint, and the same with the flow's old reading, which must fail
   * - ``make mux-equiv``, ``make mux-equiv-bad``
     - a proof that the clock mux output is the same function of its three gates as in the frozen RTL, and the same proof on a copy with a NOR3, which must fail

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog of the block, one module per file; ``yerres_sched.sv`` is the top
   * - ``sim/``
     - simulation models of the two SRAM macros with the pins of their LEF views
   * - ``tb/``
     - the self-checking top-level testbench with its reference model and DRAM protocol checker, and the FIFO's own bench
   * - ``tests/``
     - test inputs, those that the project writes in ``tests/cases/`` (the FIFO faults and the block bench faults) and files taken from elsewhere in ``tests/fixtures/``, which holds none yet
   * - ``model/``
     - Murphi models of the request and bank protocol and of the pick pipeline
   * - ``constraints/``
     - SDC of the modes ``func_hi``, ``func_lo`` and ``shift``
   * - ``flow/``
     - synthesis, scan, floorplan, power grid, placement, clock tree, ECO and hand-off view scripts for OpenROAD-flow-scripts; ``config.mk`` holds the settings up to placement and ``backend.mk`` those from the clock tree on
   * - ``scripts/``
     - the project's own checks and their runners
   * - ``signoff/``
     - the sign-off configuration and the specification's locked limits
   * - ``doc/``
     - specification, interface, design review and integration notes
   * - ``runs/``
     - run records, report excerpts and layout pictures
