Estimate correlation
====================

r15 is the only routed run. On its routed database OpenROAD reads setup in ``func_hi`` at SS as
-21.8 ps with the platform's placement estimate, -328.3 ps with the fitted one of r16
(``flow/wire_rc.tcl``) and -428.2 ps with sign-off's extraction. A reading on the global
router's parasitics once gave +1.0 ps (r16). This record finds why the readings differ, makes
the router's reading follow the extraction, and tries repair on it on r18.

``scripts/estimate_correlation.tcl`` (``make estimate-correlation CORRELATION_RUN=r15``) takes
the 20 worst endpoints of the extraction and holds each one's path on its pins and edges under
four readings: the placement estimate (P), the router's parasitics from the guides held in the
database (G), the same with the resistance of ``flow/grt_rc.tcl`` (C) and the extraction (X).
For every net on those paths whose stage delay (driver cell and wire to the path's next pin)
differs by 5 ps or more between the readings it lists the Steiner, global-route and routed
lengths, the detour, the wire load, the slew at the driver and the stage delay with its wire
part. It also times the router's parasitics with the layer resistance of ``wire_rc.tcl`` scaled
by a few factors against the extraction over the 200 worst endpoints. It ends on a PASS or FAIL
line and fails on a missing database or SPEF, a database without routed wires or without guides,
an unparsed report line, a path that cannot be held under a reading, or an extraction that reads
differently after the estimates.

The router's reading
--------------------

The +1.0 ps reading was taken after ``read_guides``, and the same steps on r15 show why. After
``read_guides`` the router has no route to estimate from:

.. code-block:: text

   [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.

and the nets keep a few fF of wire (4.5 fF on the net into ``_95502_/ENA``, 45.8 fF extracted),
so that r15's routed database reads +61.0 ps. The global route stage keeps its guides in the
database, and ``estimate_parasitics -global_routing`` uses them without ``read_guides``. That
reading is -356.6 ps on r15, the same on ``5_1_grt.odb`` and on ``6_final.odb``.

It is still 72 ps short of the extraction. On the listed nets the router's wire capacitance is
within about 12% of the extracted one (net9525: 44.4 against 45.8 fF, net10174: 39.5 against
39.1 fF), but the wire delay is short: 5,759 ps over the 20 paths against 7,064 ps extracted,
with the cell delay within 1%. A count over all of r15's routed signal nets, made once with
``report_wire_length -global_route -detailed_route`` and not kept as a script, found 819,926
vias in the routed wires against 445,673 in the router's, and 10% more resistance in the
extraction than the layer values give on the router's lengths and vias. That does not account
for all of the missing wire delay. The rest lies in where the resistance sits along the nets,
which was not isolated. The layer resistance was therefore scaled for this reading only, and
the factor chosen from the offset over the 200 worst endpoints:

.. list-table::
   :header-rows: 1

   * - resistance factor
     - WNS (ps)
     - TNS (ns)
     - offset, mean over 200 (ps)
     - standard deviation (ps)
     - offset, 20 worst (ps)
   * - 1.0
     - -356.6
     - -160.8
     - +62.0
     - 5.4
     - +63.0 to +75.3
   * - 1.2
     - -417.0
     - -191.7
     - +21.9
     - 4.4
     - +11.2 to +32.1
   * - 1.25
     - -432.8
     - -199.5
     - +12.1
     - 4.7
     - -4.5 to +21.8
   * - 1.3
     - -448.7
     - -207.6
     - +2.0
     - 5.0
     - -20.5 to +11.2
   * - 1.35
     - -464.7
     - -216.0
     - -8.3
     - 5.6
     - -36.5 to +0.6
   * - extraction
     - -428.2
     - -222.7
     -
     -
     -

The offset is each endpoint's slack on the router's parasitics less its extracted slack, over
the 200 worst endpoints of the extraction, each timed on its own worst path under each reading.
It moves by the same amount at every endpoint, within a standard deviation of 4 to 6 ps, so
one factor serves all of them.

``flow/grt_rc.tcl`` raises the layer resistance by 1.3 for the router's reading. The vias keep
the kit's values, and the capacitance stays. The global route stage takes the reading again with
it after routing (``flow/grt_post.tcl``), and ``make stage-timing TIMING_STAGE=5_1_grt`` times
the global-routed database on it.

The worst endpoints
-------------------

Five of r15's 20 worst endpoints, with their paths held as extracted, and the totals over all
20 paths:

.. code-block:: text

       endpoint                                     slack P slack G slack C slack X   arr P   arr G   arr C   arr X   clk P   clk G   clk C   clk X
   1   _95502_/ENA                                   -235.1  -347.9  -425.1  -428.2  1578.4  1718.1  1790.7  1774.0  -107.4  -111.3  -114.1  -103.1
   2   _95604__clone_1/ENA                           -213.4  -356.6  -440.9  -426.6  1561.4  1736.2  1817.7  1782.7  -106.7  -110.4  -112.9  -102.3
   9   u_bank_timers.act_ok[4]$_SDFF_PP0_/D          -121.9  -341.2  -402.1  -406.4  1570.5  1802.6  1868.5  1848.8   -77.0   -87.6   -91.2   -79.1
   18  u_refresh.rfm_due[8]$_SDFF_PP0_/D              -60.1  -327.5  -388.7  -392.1  1514.6  1788.3  1853.8  1831.4   -75.4   -87.4   -91.4   -80.7
   20  u_refresh.rfm_due[1]$_SDFF_PP0_/D             -109.5  -318.0  -384.2  -390.7  1554.7  1776.4  1847.4  1827.5   -74.9   -86.4   -90.2   -79.0

   placement  cell delay   20792.8 ps, wire delay    4735.6 ps over the 20 paths, 537 stages
   global     cell delay   23271.4 ps, wire delay    5759.4 ps over the 20 paths, 537 stages
   corrected  cell delay   23213.4 ps, wire delay    7073.9 ps over the 20 paths, 537 stages
   extracted  cell delay   23454.5 ps, wire delay    7064.3 ps over the 20 paths, 537 stages

(``clk`` is the capture latency less the launch latency, in ps.)

The corrected reading is within 15 ps of the extraction at each of the 20 endpoints, and its
wire delay over the paths is within 10 ps of the extracted total. The placement estimate is 190
to 330 ps optimistic on the same paths. It is 2,329 ps short in wire delay over them and
2,662 ps short in cell delay, since the loads it does not see slow the drivers as much as the
wires. The nets that carry the difference are routed far longer than their Steiner trees:

.. list-table::
   :header-rows: 1

   * - net, driver
     - Steiner, routed (um)
     - route above the pins (um)
     - load P, G, X (fF)
     - slew X (ps)
     - stage delay P, C, X (ps)
   * - net9525, BUFx5
     - 161.9, 227.5
     - 31.1
     - 39.9, 44.4, 45.8
     - 54.0
     - 171.8, 170.6, 160.6
   * - net9599, BUFx10
     - 158.9, 220.2
     - 29.1
     - 39.1, 42.3, 40.6
     - 19.4
     - 150.1, 139.5, 129.2
   * - net10174, BUFx10
     - 104.4, 213.1
     - 30.8
     - 25.7, 39.5, 39.1
     - 28.4
     - 95.5, 146.2, 138.6
   * - net9524, BUFx6f
     - 51.0, 108.7
     - 25.6
     - 12.6, 19.6, 21.9
     - 46.1
     - 39.8, 59.3, 63.0
   * - net9753, BUFx2
     - 56.3, 106.0
     - 18.0
     - 13.9, 19.6, 20.7
     - 163.3
     - 81.5, 108.3, 112.1
   * - _15850_, OR3x1
     - 31.6, 78.6
     - 22.1
     - 7.8, 14.0, 15.7
     - 144.9
     - 67.1, 95.8, 102.2
   * - _19208_, OR5x2
     - 21.2, 79.8
     - 28.5
     - 5.2, 14.2, 15.4
     - 97.3
     - 72.7, 102.5, 105.9
   * - _13914_, OAI22x1
     - 25.7, 119.2
     - 47.2
     - 6.3, 21.9, 22.1
     - 249.0
     - 60.8, 154.7, 155.6
   * - net9581, BUFx10
     - 142.1, 157.4
     - 6.2
     - 35.0, 31.7, 36.0
     - 45.7
     - 127.1, 77.2, 81.9

The long nets run up to 2.1 times their Steiner length and the short nets of weak drivers 2.5
to 4.6 times. The fitted placement values carry the design's average detour, since their
capacitance per micron is the extracted total over the Steiner length, but not these. A weak
driver is then left with a slow edge (``_13914_``, an OAI22x1: 6.3 fF and 83 ps estimated,
22.1 fF and 249 ps extracted). The global routes of 16 of the 31 listed nets reach 18 to 47 um
above their highest pin, most of them into the pass-through band (y 47 to 87 um), whose
horizontal tracks have room (run record Pass-through band). The router sees these detours, and
no placement estimate can.

r18
---

r18 was routed after the factor had been fitted on r15, and is the first check of it
(``make estimate-correlation CORRELATION_RUN=flow``, on the flow's own extraction of r18, since
sign-off has not run on it):

.. list-table::
   :header-rows: 1

   * - reading
     - WNS (ps)
     - TNS (ns)
     - 20 worst endpoints, less the extraction (ps)
   * - placement estimate
     - -35.2
     - -0.8
     - +134.6 to +168.4
   * - router's parasitics
     - -51.5
     - -4.1
     - +50.9 to +67.3
   * - corrected, factor 1.3
     - -102.9
     - -18.3
     - +2.4 to +29.1
   * - extraction
     - -112.7
     - -27.9
     -

Over the 200 worst endpoints the corrected reading is 16.4 ps optimistic on average (standard
deviation 7.7 ps), against 2.0 ps on r15. The factor that centres r18 lies near 1.4, and 1.35
would read one of r15's 20 worst endpoints 36.5 ps pessimistic, so 1.3 stays. The placement
estimate passes every one of r18's 20 worst endpoints, by 25 to 67 ps, that the extraction
fails by 90 to 113 ps. Its nets detour as r15's do, up to 6.0 times their Steiner length
(net14740, 22.5 um of Steiner length and 134.4 um routed), and the routes of 13 of the 30
listed nets reach 9.6 to 55.6 um above their highest pin.

Repair after global routing
---------------------------

r18's global route (``band_g1``, a copy of r18's stages with the flow of commit 8468838) read on
the corrected parasitics gives, in the flow's constraints and in each mode:

.. code-block:: text

   grt: router's parasitics setup_wns_ps -102.9 setup_tns_ps -18330.1 hold_wns_ps -1.9
   5_1_grt func_hi setup_wns_ps -102.9 setup_tns_ps -18327.7 hold_wns_ps -1.9
   5_1_grt func_lo setup_wns_ps -19.5 setup_tns_ps -46.7 hold_wns_ps -1.9
   5_1_grt shift setup_wns_ps 710.6 setup_tns_ps 0.0 hold_wns_ps -0.9

against -35.7 ps in ``func_hi`` on the placement estimate after the tree. Made before r18 was
routed, this forecast is within 10 ps of r18's extracted -112.7 ps.

The repair behind ``GRT_REPAIR=1`` was tried six times in ``band_g1``, each time on the same
global route of r18's tree (748,395 um, no overflow, about 6 minutes for the route and 6 to 8
minutes for pin access), with ``grt_post.tcl`` as of the commit named:

- 8468838, electrical repair inside the incremental route: ``repair_design`` stopped on a clock
  net after 17,000 of 67,000 nets (``GRT-0183: heap underflow during 3D maze routing``).
- d9e9f5d, electrical repair before the incremental route as in the stock script, with the
  limits derived below (120 ps, 100 um): the electrical repair found 2,877 slew
  violations, 2 load violations and 376 long wires, resized 1,110 cells and inserted 6,082
  buffers (+8.1% cell area) in 69 minutes. The incremental route after it took the spacing rule
  off 18 clock nets to clear its overflow (GRT-0273), among them clones of the pass-through's
  west clock gate, and was stopped after 68 minutes without finishing.
- 32399ad, with the flow's own electrical limits: ``repair_design`` stopped on the same clock
  net after the same 17,000 nets (GRT-0183).
- 8a94c29, timing repair only: the repair took ``func_hi`` from -102.9 to -32.2 ps in 161 steps,
  resizing 93 cells and inserting 29 buffers (+0.1% cell area), and then stopped on another
  clock leaf net (GRT-0183).
- ada6b51, registers and clock gates held through the timing repair: the setup repair ran to
  its end in about 17 minutes: ``func_hi`` from -102.9 to -34.3 ps and 602 failing endpoints
  to 127, with 600 cells resized (473 of them to a faster threshold voltage), 60 buffers
  inserted, 9 removed and 8 cells cloned (+0.1% cell area). Hold repair then stopped on a held
  register (``RSZ-3009: insert_buffer failed on drvr_pin``). ``-max_iterations 150`` did not
  stop the setup repair before its 751st step.
- e4a8275, registers released before the hold repair: the stage ran through in 1,740 s
  (1,115 s of them in ``grt_post.tcl``). The setup repair ended as before, hold repair changed
  nothing (26 endpoints within its 10 ps margin, the worst at -1.9 ps), and legalization moved
  cells by 797 um in all. Once the touched nets were routed again, the reading fell back:

  .. code-block:: text

     grt: router's parasitics setup_wns_ps -102.9 setup_tns_ps -18330.1 hold_wns_ps -1.9
     grt: after setup repair setup_wns_ps -34.3 setup_tns_ps -1192.3 hold_wns_ps -1.9
     grt: after repair setup_wns_ps -79.7 setup_tns_ps -17739.5 hold_wns_ps -1.9

  and the incremental route left 35 gcells over capacity, 33 of them beside the west
  pass-through pins (x under 20 um).

The repair's own figures rest on the parasitics of the nets it touched as it estimated them
during the repair, and the router's after rerouting read most of the gain away: 23 ps of WNS
and 0.6 ns of TNS remain, for 19 minutes and a global route that no longer meets every edge.
``GRT_REPAIR`` therefore stays off. The corrected reading is kept as the stage's report, and
the repair of the routed design on its extraction (``make eco``) remains the step that acts on
it.

Electrical limits
-----------------

The flow repairs slew against the kit's 320 ps less the 20% margin and passes no wire length to
``repair_design``, which then has no wire limit at all (the resizer applies its own optimum
only when asked). On r15's 20 worst paths every stage whose driver slew exceeded 120 ps in the
extraction took 102 to 156 ps, two to three times the average stage of 57 ps (30,519 ps over
537 stages). A one-off count on r15's extraction, not kept as a script, found 736 of the 16,365
drivers on failing ``func_hi`` paths above 120 ps. The seven nets of more than 100 um of
Steiner length on those paths (102 to 162 um, behind BUFx4f to BUFx10) carry 23 to 124 ps of
wire delay each. The resizer's delay optimum for the fitted wire values is 103 um
(``rsz::find_max_wire_length``, and 94 to 123 um for single buffers).

The limits these figures point to are 120 ps of slew on data nets and 100 um of wire. They
belong where the loads are known. At placement the estimate sees neither the detours nor the
slews that follow from them (83 against 249 ps on ``_13914_``), while on the corrected router's
parasitics the slews of the listed nets are within 12% of the extracted ones, apart from
net9525 (39 against 54 ps). As block-wide limits in the repair after global routing, however,
they cost r18 6,082 buffers and an incremental route that did not finish (above), and the
resizer warns that 100 um is under its optimum (RSZ-0065). They are therefore not set. The
worst paths' slow stages are left to timing repair, which touches only failing paths. A
block-wide limit would need a looser value and a trial of its own.

Checks
------

The script fails on bad input (r15, ``AREA=band_corr``):

.. code-block:: text

   estimate_correlation: FAIL build/band_corr/missing.spef is missing
   estimate_correlation: FAIL read_spef build/band_corr/truncated.spef: STA-1670
   estimate_correlation: FAIL build/r15/results/asap7/yerres_sched/base/5_1_grt.odb has no routed wire

The second is a SPEF cut off after its first 20 MB.

Not done
--------

- The factor 1.3 is fitted on r15 and checked on r18, where it reads 16 ps optimistic on
  average. Two runs are little to fit on, and r18's extraction is the flow's, not sign-off's.
- The cause of the router's missing wire delay beyond the 10% in total resistance was not found.
- Only ``func_hi`` at SS was correlated. Hold and the fast corner were not.
- The electrical limits were not tried at placement.
