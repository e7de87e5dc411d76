r28: the moved issued-command SRAM routed, clk_mc pulse trials at the tree stage
================================================================================

r28 is the flow at commit 368b02e, whose floorplan places the issued-command FIFO's SRAM
(``u_fifo_iss.u_sram.u_macro``) 6.9 um further east with its pins still facing west (run record
r27). It was placed in ``build/t3`` at commit f0aab0c, whose flow files are the same. The tree
stage and global routing ran there at 368b02e; the floorplan stage ran again first, because its
key had changed, and wrote a tapcell database equal to the earlier one, so the power grid and
placement were kept. The area was then moved to ``build/flow``, the stage keys were written again
for the new path by running each stage with its tool command replaced by ``true`` (no output
changed), and ``make final`` routed it.

Two trials on the clk_mc pulse (``t4``, ``t5``) ran from copies of r28's placement, each in its
own build area at the Makefile's 8 threads, and further cell changes were tried in memory on their
tree databases. None was taken into the flow.

Stages
------

.. code-block:: text

   r28  stage cts: done in 5404 s
   r28  stage grt: done in 2127 s
   t4   stage cts: done in 3984 s
   t4   stage grt: done in 2169 s
   t5   stage cts: done in 6290 s
   t5   stage grt: done in 7771 s

The three tree stages shared the processors, and ``t5`` ran at the lowest priority beside r28's
detailed routing, so the times say little about the stages.

Timing at global route
----------------------

r28 reads the same setup as r19 to r26 did on the old floorplan, so moving the SRAM cost nothing.
This is the margin that the ECO starts from:

.. code-block:: text

   r28  grt: router's parasitics setup_wns_ps -34.4 setup_tns_ps -1141.2 hold_wns_ps -8.6
   t4   grt: router's parasitics setup_wns_ps -66.0 setup_tns_ps -1401.0 hold_wns_ps -9.6

r28's worst path is the gating check of the clone ``_99461_`` (``ICGx3_R``, 89.3 ps of setup),
whose enable comes through an ``INVx2_R`` that drives 30 fF with 309 ps of slew, the kind of path
that the ECO repairs. ``t4``'s worst path runs from ``u_refresh.ref_urgent[10]`` to
``u_bank_timers.wr_ok[15]``. It is captured 82 ps earlier than it is launched (224.9 ps of clock
latency plus 52.4 ps of reconvergence credit, against 307.1 ps), and two of its wires read 124.7
and 158.6 ps on the router's parasitics. After the tree stage's repair the two runs were 3.2 ps
apart on the estimate (-27.3 ps with 54 failing endpoints, against -30.5 ps with 79).

Detailed routing
----------------

Detailed routing started from ``make final`` at commit 368b02e on 14 threads. Global routing had
no overflow (M2 at 68.4%, M4 at 63.0%). The violations after
each pass followed r14's course:

.. code-block:: text

   40544 12591 11449 1807 837 478 348 301 192 173 131 63 25 1 1 1 0
   stage route: done in 11633 s
   stage final: done in 368 s

Detailed routing ended clean after 17 passes in 3 h 14 min, and the fill, extraction and GDS
took 6 minutes. A short OpenSTA session outside the flow (not kept) read the flow's extraction
(``6_final.spef``) with one corner's Liberty at a time and the mode's SDC:

.. code-block:: text

   base: func_hi SS setup_wns -45.3 setup_tns -1541.5 hold_wns 11.2
   base: func_hi FF setup_wns 283.5 setup_tns 0.0 hold_wns -5.3
   base: func_lo SS setup_wns 38.9 setup_tns 0.0 hold_wns 11.2
   base: func_lo FF setup_wns 283.5 setup_tns 0.0 hold_wns -5.3

This is the margin that the ECO starts from. The ECO's baseline probe, which reads the same
extraction, gave -69.1 ps on r21 to r26's base variants.
The five worst ``func_hi`` endpoints are the gating check of ``_99461_`` (-45.3 ps) and four
activation counters of bank 14 in ``u_refresh`` (-40.1 to -35.5 ps). The floorplan check reads
65.8% on the routed base variant, against its 62%, and its macro rules pass, with the logic on
the issued-command SRAM's pins at x 122.2 um, west of its middle at 128.2 um:

.. code-block:: text

   check_floorplan: u_fifo_iss.u_sram.u_macro faces west, middle at x 128.2 um, logic on its pins at x 122.2 um
   check_floorplan: FAIL utilization 65.8% after placement, above 62%

The ECO, the trim, the sign-off command and the own checks have not run on r28.

ECO route
---------

Every ECO from r19 to r25 stopped its first detailed route with DRT-1231 at one scan-enable pin,
on a net that no pass had touched, and r26 removed that net's wires ahead of the route from a
fixed list. The router stops so when a worker takes in a pin through a wire end or via of its net
and finds none of the pin's access points inside the worker. ``flow/eco_route.tcl`` now computes
the access points in its own session (``pin_access``), tests every wire end and via that lands on
a pin against the gcells that hold the pin's access points, unroutes the nets that fail, and
routes with ``-no_pin_access``, so that pin access runs once. On r28's routed database, before any
ECO edit, at 8 threads:

.. code-block:: text

   eco_route: 0 pins listed, 0 without access point, 19 with a wire landing in a gcell without one (19 of 235080 landings off an access point), 19 nets lose their wires, pin access 739.1 s, query 63.5 s

Of the 19 pins, 12 are scan enables, 2 scan inputs and 5 data pins of scan flops. The same query at
4 threads under load gave the same 19 pins with 1,335 s of pin access. A detailed route of the
database with those 19 nets unrouted was started to see the route run on the query's access points.
Its first pass worked through the whole block in 34 minutes without DRT-1231 and left 430
violations, and its second pass had not ended when this record was written. The ECO stage itself
has not run with the query, so whether it prevents DRT-1231 after the ECO's edits is not shown.

clk_mc pulse trials
-------------------

The check takes each pulse from the later opening edge and the earlier closing edge, nominal
delays, at every clk_mc clock pin (run record clk_mc pulse budget). All figures below are
``func_hi`` at SS on the tree stage's estimate.

.. list-table::
   :header-rows: 1

   * - database
     - shortest high, low (ps)
     - clk_mc skew, insertion (ps)
   * - r28, the flow as committed
     - 597.4, 598.2
     - 64.1, 325.2
   * - ``t4``: mux output stage on SLVT (``NAND3x1_SL``, ``INVx4_SL``), every clk_mc gate ``ICGx5_SL`` and left out of the gate trim
     - 609.4, 597.9
     - 60.2, 311.7
   * - ``t4`` in memory, the mux's ``clk_hi`` and ``clk_lo`` gates on ``ICGx2_R``
     - 605.9, 598.5
     - not run
   * - ``t4`` in memory, the mux output stage back on RVT
     - 605.0, 598.1
     - not run
   * - ``t4`` in memory, every tree buffer but the two on the mux output net on ``BUFx12f_SL``
     - 601.1, 601.6
     - 64.0, 294.9
   * - ``t4`` in memory, ``BUFx12f_SL`` ahead of every clk_mc gate whose registers arrive more than 6 ps before the median (214 buffers)
     - 609.4, 597.5
     - 52.8, 311.7
   * - ``t5``: ``t4`` with every clk_mc tree buffer swapped to ``BUFx12f_SL`` after the tree, in the flow
     - 596.9, 603.6
     - 64.6, 298.1

On r28, 233 pins behind ``ICGx1_R`` clones are under 600 ps high and 2,079 pins on ``BUFx12``
leaves are under 600 ps low. ``t4`` removes the first group, but 6,343 of its 6,918 pins are under
601 ps low, with up to 11.5 ps of fall lag behind the tree's ``BUFx12_SL`` levels. Swapped below the
mux output net, ``BUFx12f_SL`` removes most of that lag (601.1 and 601.6 ps). In ``t5`` the two buffers on the mux
output net were swapped too, their wider capacitance range moved the duty cycle at the mux output
by 5 ps (611.3 ps high and 620.9 ps low, against 616.4 and 618.8 ps in ``t4``), and the high pulse
behind the gates fell to 596.9 ps. FF passes in every trial (``t5``: 612.9 and 608.4 ps).

In every trial the two pulses at the worst pins add up to 1,200.5 to 1,202.7 ps, so that with the
duty cycle centred neither exceeds 601.4 ps, and r19 and r26 read their routed pulses about 1 ps
below the tree stage's estimate. No choice of these cells therefore leaves a routed margin. The
clones that the gate trim no longer slows arrive up to 61.6 ps before the median register, and
``t4`` lost 31.6 ps of setup at global route against r28. Delay buffers ahead of the early gates
bring every clone within 6 ps of the median (skew 52.8 ps) without changing the pulse, but were
tried in memory only.

A review of ``t4``'s change from the requirements and the specification found it
likely to fail the check after routing by less than 1 ps (the worst low pin hangs on a buffer leaf
that the gates do not reach), found the setup risk from early clones that ``t4`` then showed, and
found nothing in the requirements or the specification that fixes the mux or gate cells or their
threshold voltage. It also noted that the glitch-free handover does not depend on the output
stage's delays.

Not run
-------

- ``func_lo``, TT and the shift mode in the trials. ``t5``'s global routing read -153.2 ps of
  setup and -33.3 ps of hold on the router's parasitics, far below its -30.1 ps after the tree
  stage's repair, and the cause was not looked for.
- ``t4``'s worst path was not timed on r28's database, so how much of the 31.6 ps comes from the
  early clones and how much from the two long wires is not known.
