ECO stage: timing repair on the routed design
=============================================

``make eco`` repairs timing on the routed and extracted design of the base variant and writes the
result as the ``eco`` variant, from which the stock final report and GDS steps run again. It starts
from ``6_final.odb`` and the flow's extraction ``6_final.spef``, repairs in a series of passes,
routes the changed nets again and ends with a judgement of the routed and extracted result against
the design it started from. ``make signoff VARIANT=eco`` judges the eco variant.

Passes
------

Every pass runs in an OpenROAD session of its own (``flow/eco_pass.tcl``) on the flow's SDC
(``func_hi`` with the scan enable free) at both corners. After the pass, each of the three sign-off
modes is timed in a session of its own (``flow/eco_probe.tcl``), since a mode's SDC cannot be
swapped inside one session. The driver (``flow/eco.tcl``) keeps a pass only if no mode and corner
lost worst setup or hold slack by it. A slack above the repair margin (5 ps for setup, 10 ps for
hold) counts as the margin, so that a hold slack of 41.7 ps that falls to 20.8 ps at SS is no loss,
while one of 8.3 ps that falls to 4.0 ps at FF is.

.. list-table::
   :header-rows: 1

   * - pass
     - repair
     - bound
   * - setup, three times
     - ``repair_timing -setup``, then ``repair_timing -hold`` with a 10 ps margin
     - 50 iterations and the worst 3% of the failing endpoints
   * - hold
     - ``repair_timing -hold`` on the flow's SDC
     - the resizer's own buffer limit
   * - chains, twice
     - BUFx2 chains in front of register, SRAM and clock-gate inputs that have less than 10 ps of
       hold in any mode
     - 9 ps of hold and 31 ps of setup a buffer, 50 ps of setup kept in every mode

``repair_timing -max_iterations`` does not stop the repair in this OpenROAD version (the tree
stage of r18 ran 641 iterations with a limit of 150), so a setup pass is also limited to the worst
3% of the failing endpoints. Each setup pass ends with a critical threshold-voltage swap of several
hundred cells, which also shortens hold paths. A setup pass that loses hold and nothing else gets
a chain pass on the probe's hold pins before it is judged. A dropped setup pass ends the setup
steps, since in the trial steps of 25 and 12 iterations after a dropped one of 50 lost setup WNS
in the same way.

Parasitics
----------

Nets that the ECO has not touched keep the flow's extraction. A touched net has lost its wires, and
every session times it on the placement estimate (``flow/wire_rc.tcl``). The driver writes a copy
of the extraction without the touched nets for each pass, and the sessions estimate those nets one
by one after ``read_spef``, because ``read_spef`` drops the parasitics of every net that the file
leaves out. Without that step the touched nets carried their pin loads only, and a scan net that
carries 15.3 fF read 3.9 fF.

On a routed design ``repair_timing`` times the nets it changes on their global routes. Read back
from the stored guides, those routes gave the same scan net 3.9 fF as well, so the pass session
reports the design as unrouted to the repair (``design_is_routed``), which then keeps the placement
estimate that the probes use. In the trial the two views agree: the repair of pass 3 started from
-228.859 ps on the flow's SDC, where the probes of pass 2 read -228.9 ps in ``func_hi``.

Touched nets and routing
------------------------

A net is touched when its pin list changed or one of its cells is new, moved or resized to another
footprint. New and resized cells are legalized with every other cell locked, and a cell swapped
to another threshold voltage counts as unchanged for that, since only its implant layers differ.
The incremental global router watches each pass, routes the changed nets again and removes their
wires. It also removes the wires of every cell that only changes its threshold voltage, so every net
without wires after a pass counts as touched. Every routable net must have guides when a pass ends.

The detailed route runs in a session of its own (``flow/eco_route.tcl``) on the last kept pass.
When the router stops with DRT-1231 (a pin without access point), the nets of the pins that it
names lose their wires too, and the route starts again, three times at most. The stage fails when
the route ends with a violation.

Judgement
---------

After the final report has extracted the eco variant, ``flow/eco_check.tcl`` times its
``6_final`` in every mode at both corners and compares it with the first probe of the base variant.
It writes the table to ``reports/asap7/yerres_sched/eco/eco_timing.txt`` and fails the stage when
any mode and corner lost slack below its repair margin. ``make eco-check-fails`` gives the check a
baseline whose ``func_hi`` setup at the slow corner is raised to 0 ps, and passes only if the check
fails on it.

The stage key holds the base variant's ``6_final`` database, extraction and SDC, every constraint
file, ``config.mk``, ``backend.mk``, ``lib.tcl``, ``wire_rc.tcl``, ``grt_pre.tcl`` and the six
``eco`` scripts. Like every other stage key it leaves out the platform files, the ORFS scripts and
the sign-off command's ``sdc.tcl``, which the SDC sources.

Trial on r15
------------

The trial ran on a copy of r15's routed stages in ``build/eco_r15``, stamped through
``make final AREA=eco_r15 ORFS=true ORFS_BACKEND=true ORFS_ROUTE=true``, which runs no tool
because every output already exists (``ORFS_ROUTE`` too, since the route stage calls the router
through it). The copy is a test bed only: r15 was built with the flow
scripts of commit bd1a6e3, the stage keys now hold the current ones, and r15 misses setup by
428 ps. The repair passes ran in ``make eco AREA=eco_r15`` at commit be49c28. The driver stopped
after them with STA-0341, because ``flow/eco.tcl`` was edited while it ran and OpenROAD reads a
script as it goes, so the kept pass was routed and judged by hand with the same scripts: the
route session twice (``eco_route.tcl``), then ``do-6_report``, ``do-gds`` and ``eco_check.tcl``
in a scratch variant ``eco_try``.

.. list-table::
   :header-rows: 1

   * - pass
     - changes
     - func_hi SS setup after (ps)
     - result
   * - 1, setup 50
     - 8 buffers, 31 cells sized up, 638 threshold-voltage swaps, 17 pin swaps, 1 hold buffer
     - -251.7
     - kept
   * - 2, setup 50
     - 8 buffers, 20 sized up, 492 swaps, 22 pin swaps
     - -228.9
     - kept
   * - 3, setup 50
     - 4 buffers, 19 sized up, 258 swaps, 24 pin swaps
     - -238.2
     - dropped, setup WNS lost
   * - 4, chains after 3
     - 83 buffers
     - -238.2
     - dropped
   * - 5 and 6, setup 25 and chains
     - 3 buffers, 17 sized up, 271 swaps, 14 pin swaps
     - -249.9
     - dropped
   * - 7 and 8, setup 12 and chains
     - 1 buffer, 13 sized up, 276 swaps, 8 pin swaps
     - -238.5
     - dropped
   * - 9, hold
     - none, the flow's SDC had no hold pin under 10 ps
     - -228.9
     - kept
   * - 10, chains
     - 83 buffers in front of 69 pins
     - -228.9
     - kept, shift hold at FF from -20.0 to -1.7 ps
   * - 11, chains
     - 9 buffers in front of 7 pins
     - -228.9
     - kept, shift hold at FF 10.1 ps

Passes 4, 6 and 8 follow setup passes that lost setup WNS, which chains cannot give back. From
commit b7b00c0 a chain pass follows a setup pass only when it lost hold and nothing else. After
the passes 2,922 nets had no wires. The passes took 5,932 s: about 10 minutes a setup pass,
4 minutes a chain or hold pass and 3 minutes for the three probes of a pass.

The probes before and after the passes, on the flow's extraction with the touched nets on the
placement estimate (worst slack and TNS in ps):

.. code-block:: text

   mode     corner setup before  setup after   TNS before    TNS after  hold before   hold after
   func_hi  slow         -428.2       -228.9    -222743.0     -85194.4         41.7         41.7
   func_hi  fast           81.5        228.6          0.0          0.0          8.3         10.4
   func_lo  slow           15.6         15.6          0.0          0.0         41.7         41.7
   func_lo  fast          255.5        255.5          0.0          0.0          8.3         10.4
   shift    slow          679.7        679.7          0.0          0.0        -11.3         44.2
   shift    fast          820.4        820.4          0.0          0.0        -20.0         10.1

The first route attempt stopped after 61 minutes, in its third iteration, with DRT-1231 at
``u_config_shadow.shadow_control[13]$_SDFFE_PP1P_/SE``, a scan-enable pin of a flop that the ECO
had not touched. With that pin's net unrouted as well, the second attempt ended clean after 83
minutes (78 of them in detailed routing, 11.5 GB at most on 8 threads):

.. code-block:: text

   violations after each iteration: 12161 1289 794 184 69 56 52 52 2 1 1 0
   [INFO DRT-0198] Complete detail routing.
   [INFO DPL-0001] Placed 57425 filler instances.

The final report and the GDS took 227 s, and ``eco_check.tcl`` 171 s. On the routed and
extracted eco variant, against the base variant (``reports/asap7/yerres_sched/eco_try/eco_timing.txt``):

.. code-block:: text

   mode     corner setup before  setup after   TNS before    TNS after  hold before   hold after
   func_hi  slow         -428.2       -305.7    -222743.0    -135783.8         41.7         41.7
   func_hi  fast           81.5        152.7          0.0          0.0          8.3         10.3
   func_lo  slow           15.6         15.3          0.0          0.0         41.7         41.7
   func_lo  fast          255.5        255.4          0.0          0.0          8.3         10.3
   shift    slow          679.7        680.4          0.0          0.0        -11.3         44.4
   shift    fast          820.4        820.8          0.0          0.0        -20.0         10.0
   eco: PASS, no mode and corner lost setup or hold slack below its repair margin

Setup in ``func_hi`` at SS gained 122.5 ps and TNS fell from -222.7 to -135.8 ns, and every hold
check that was under its margin before is now at or above it. Routed and extracted, ``func_hi`` reads
-305.7 ps where the passes read -228.9 ps, so the placement estimate was 77 ps optimistic on the
nets that the ECO touched. ``func_lo`` lost 0.3 ps of setup at SS and 0.1 ps at FF, both far above
the 5 ps margin, which the stage accepts and a strict comparison would not. ``make
eco-check-fails`` was run by hand on the same result in the scratch variant ``eco_try_bad``:

.. code-block:: text

   eco: FAIL, worse in func_hi slow setup 0.0 -> -305.7

Its first form raised the ``func_lo`` hold baseline at FF to 1 ns, and the check passed on it,
because a slack above the hold margin counts as the margin. The target now raises the ``func_hi``
setup baseline at SS.

On r15 the stage takes about four and a half hours: 99 minutes of passes (45 of them in the
setup passes 3 to 8 that were dropped), two route attempts of 61 and 83 minutes, 4 minutes for
the final report and GDS and 3 for the check. Sign-off was not run on the trial, since the
sign-off configuration reads the databases of ``build/flow`` only.

Signed variant
--------------

``make signoff`` still judges the base variant by default, and ``make signoff VARIANT=eco``
runs the ECO first. The eco stage has run once, in two pieces, on a design that its current key
does not describe, and its route needed a second attempt. Until one ``make eco`` has run through on
a current routed design, a default of ``eco`` would put four hours of unproven stage in front of
every sign-off run.

Weaknesses and what went unchecked
----------------------------------

- The ECO times on the flow's extraction (the stock final report's OpenRCX run), not on sign-off's.
  On r15's routed design the two agree in ``func_hi`` (-428.2 ps at SS in both) but not everywhere:
  ``func_lo`` setup at SS reads 15.6 ps here and 11.3 ps in sign-off.
- In ``shift`` the timer passes no clock edge through a clock gate whose enable ``test_mode`` or
  the scan enable holds at 1, so registers clocked through such a gate are untimed in the probes,
  as in the tree stage's hold probes, among them the ``clk_mc`` registers behind the clock mux's
  scan gate. Sign-off times them and finds r15's worst shift hold, -81.2 ps at FF
  into ``u_rate_switch.u_ack_sync``, which the ECO neither sees nor repairs (its own worst shift
  hold was -20.0 ps). A trial that set every clock-gate enable to a don't-care read -123.8 ps at
  an SI pin that sign-off puts at -54.3 ps, so it was not taken over.
- Touched nets are timed on the placement estimate until they are routed, which scatters by 16%
  (RMS) a net about the extraction. Only the final check after routing and extraction uses the
  real wires. Kept nets also keep their coupling to the old wires of touched nets.
- A setup pass ends in a critical threshold-voltage swap of 250 to 650 cells. The incremental
  global router removes the wires of every net on those cells, although their pins and
  obstructions do not change, so most of the 2,922 rerouted nets of the trial come from swaps.
- ``repair_timing -max_iterations`` is not a limit in this OpenROAD version. The tree stage's
  comment in ``flow/cts_post.tcl`` calls its limit of 150 a cap, and r18's tree repair ran 641
  iterations under it.
- The pass session replaces ``design_is_routed`` during the repair, which depends on how this
  OpenROAD version's ``repair_timing`` chooses its parasitics.
- The chain constants (9 ps of hold and 31 ps of setup a buffer) were measured at the tree stage
  on r13's and r16's trees and are not measured again on extracted wires.
- A slack above the repair margin counts as the margin in every comparison. The stage therefore
  lets a met check lose slack down to the margin (41.7 to 20.8 ps of hold at SS in an earlier
  trial), which a strict reading of no worse would not.
- The stage was run once, on r15, with the driver stopped after the passes by an edit of its own
  script. The rest was run by hand with the same scripts. A stage that keeps no pass, which copies
  the routed design unchanged, has not run, and neither has a third route attempt.
- A DRT-1231 costs a whole route attempt (61 minutes in the trial), since the route starts again
  from the last kept pass.
- The dropped setup passes 3 to 8 took 45 minutes. The repair itself ended each of them with a
  worse WNS and a better TNS (pass 3: -228.9 to -234.8 ps on the flow's SDC). From commit 14369d0 a
  dropped setup pass ends the setup steps, which has not run yet.
- ``flow/hold_probe.tcl``, which ``cts_hold.tcl`` runs, is not in the tree stage's key.
