r16: wire estimate fitted to the extraction
============================================

r16 runs the frozen RTL of r15 with the flow of commit 3f6b375. It answers r15's setup gap,
where the flow repaired against the platform's placement wire estimate and sign-off found
-428.2 ps on the extracted design, and r15's electrical misses.

Wire estimate
-------------

``scripts/wire_rc_fit.py`` fits each layer's resistance and capacitance per micron to r15's
routed database: a least-squares fit of every routed signal net's extracted total capacitance and
resistance (sign-off SS extraction) against its length on each layer and its via count, with the
lengths from ``report_wire_length -detailed_route``. The placement values are the extracted
totals over the Steiner lengths of every 25th net, so that they carry the routing detours and the
vias as well. The fit is written to ``flow/wire_rc.tcl``, which every stage and every own timing
script reads (``LAYER_PARASITICS_FILE``).

.. code-block:: text

   wire_rc_fit: 41506 nets; C error 0.163, R error 0.033; placement signal R 0.04898 kOhm/um, C 0.2463 fF/um
     M2: R 0.03186 kOhm/um, C 0.1531 fF/um
     M4: R 0.01786 kOhm/um, C 0.2064 fF/um
     via: R 0.01658 kOhm, C 0.01304 fF

The layer values are close to the platform's. The placement values are 1.42 times the platform's
capacitance and 1.52 times its resistance, so the gap was in the Steiner estimate rather than in
the layers. On r15's routed database the new estimate reads -328.3 ps, against -21.8 ps with the
platform's and -428.2 ps extracted. It is still 100 ps optimistic on the worst path, and TNS
reads -117.1 ns against -222.7 ns. On the path from ``u_refresh.ref_urgent[5]`` into
``_95502_/ENA`` the clock arrivals agree within 3 ps, and the data arrival at the last buffer
is 1,457 ps estimated against 1,614 ps extracted. The extracted path runs through nets the
estimate puts lower, such as the output of ``_54205_`` (OAI22x1, 22.6 fF and 249 ps of slew
extracted), so the rest of the gap is the per-net scatter of the fit rather than a wrong
layer value. The repair on the extracted design (``make eco``) is meant for it. A truncated SPEF makes the fit fail (``no net in bad.spef``).

Electrical fixes
----------------

- A buffer of its own at every port whose net reaches more than one buffer, inserted after the
  scan chains are stitched (``flow/place_post.tcl``): 52 ports, among them the clock inputs,
  ``test_mode``, the scan ports and 14 command outputs whose net also fed a scan input. The
  resizer's ``insert_buffer`` stopped on the stitched netlist (EST-0104), so the buffers are
  edited in the database like the scan cells. A first trial marked them dont_touch, and repair
  then stopped on the long wire from a scan-out gate to its port buffer (RSZ-3006).
- ``test_mode`` is freed from case analysis for the electrical repair after global placement
  (``flow/place_resize.tcl``), so that the resizer sees its slew.
- 20% slew and load margins in electrical repair, for the 16% scatter of the fitted estimate.

Placement
---------

Setup repair at placement starts from -344.8 ps with ideal clocks (r15: -128.5 ps on the
platform's estimate) and ends at -65.6 ps with 537 failing endpoints:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -344.838 | -94980.1 | -175758.7 | 923 | u_refresh.g_bank[4].activations[5]$_SDFFE_PP0P_/D
   final | 42 | 3571 | 305 | 41 | 0 | +0.8% | -65.596 | -9682.6 | -16738.8 | 537 | u_rdq.high_ready[12]$_SDFF_PP0_/D

It took 815 s, against 152 s in r15, so CI now places without this repair
(``flow/place_quick.tcl``). Placed utilization is 60.5% (r15: 58.0%) with 57,415 cells and
13.9% SLVT. An ABC target of 900 ps instead of 1,250 ps gave a byte-identical netlist, since the
stock ABC script maps without the delay target, and that trial was stopped.

Clock tree
----------

The tree stage took 6,462 s. Repair after the tree started at -209.6 ps, 662 endpoints, and
ended at -145.6 ps, 565 endpoints, most of them at the open-row clock-gate enables again. The
hold repair inserted 6,408 buffers and the hold chains 3,740. With the fitted estimate the
chains saw ``shift`` hold for the first time (93 pins short of setup room in round 1, topped up
in round 2).

.. code-block:: text

   4_cts func_hi setup_wns_ps -149.3 setup_tns_ps -35817.0 hold_wns_ps 19.5
   4_cts func_lo setup_wns_ps -90.6 setup_tns_ps -642.4 hold_wns_ps 19.5
   4_cts shift setup_wns_ps 623.9 setup_tns_ps 0.0 hold_wns_ps -6.6

``func_lo`` misses at the write FIFO's SRAM data inputs from the fabric ports, behind hold
chains of 18 ``BUFx2``. The chains counted 23 ps of setup per buffer, measured on r13 with the
platform's estimate, and the buffers take 28 to 31 ps with the fitted one. The setup step is
31 ps from commit 33f5943 on. After the tree the design has 71,453 instances and 67.5%
utilization, against the floorplan check's 62%.

Global routing
--------------

Global routing met every edge after 16 rounds of rip-up in 486 s (819 s for the stage):

.. code-block:: text

   M2              289028        201124           69.59%             0 /  0 /  0
   M4              446508        287103           64.30%             0 /  0 /  0
   Total          2244031       1121354           49.97%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 792657 um

A timing report on the router's guides (``read_guides`` then ``estimate_parasitics
-global_routing``) read +1.0 ps in ``func_hi`` with wire loads far below the placement
estimate's, which is not credible. It was not committed and the cause was not looked for.

Result
------

With -149.3 ps after the tree, r16 was not routed. Its numbers set the flow for r17, which adds
the pick-depth RTL change and takes the clock gates off the open-row and read-queue fields.

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (platform estimate)
     - r16 (fitted estimate)
   * - setup at placement, ideal clocks, after repair
     - +0.9 ps
     - -65.6 ps, 537 endpoints
   * - setup after the tree, after repair
     - -20.9 ps
     - -145.6 ps, 565 endpoints
   * - utilization after the tree
     - 64.8% routed
     - 67.5%
   * - global routing overflow
     - 0 (12 rounds)
     - 0 (16 rounds)

Not run on r16: detailed routing, extraction and sign-off.
