r14: hold in every mode, lighter lower layers, first detailed route
==================================================================

r14 rebuilt the clock tree of r13 from the same placement with the flow of commits f167a44
and a4278b1, and took it through global and detailed routing, fill and GDS. Three changes
came before it:

- After repair, ``cts_hold.tcl`` times ``func_hi``, ``func_lo`` and ``shift`` in sessions of
  their own (``hold_probe.tcl``) and puts chains of buffers in front of every register and
  SRAM input that is under the 20 ps margin in any mode, within its setup slack. In r13 the
  SRAMs' write data from the fabric ports kept -59.4 ps (``func_hi``) and -99.9 ps
  (``shift``), which the flow's repair does not see or did not fix.
- The same step ties the clock mux's three gates' test enable low again. Scan insertion had
  tied it to ``scan_en``, and the gate-level bench of r13's tree netlist failed its test-mode
  run on it (``clk_mc_out 1 while scan_clk is 0``).
- Clock nets keep double spacing on M4 to M7 only, and global routing cuts the capacity of
  M2 by 45% and M3 by 35% (20% above), against the flat 25% of the platform. r12's first
  detailed-routing pass had most of its 75,066 violations on M2 and M3.

.. code-block:: text

   final |  1 | 463 | 24 | 1 | 48 | +0.1% | -27.430 | -6142.5 | -98.1 | 9 | _95552_/ENA
   [INFO RSZ-0032] Inserted 6428 hold buffers.
   cts_hold: round 1, func_hi: 24098 pins, 1199 under 20.0 ps
   cts_hold: round 1, shift: 24098 pins, 318 under 20.0 ps
   cts_hold: round 1, 3327 buffers in front of 1394 pins, 28 pins short of room
   cts_hold: round 2, 12 buffers in front of 12 pins, 0 pins short of room
   cts_hold: after the chains, 13 pins under 20.0 ps in some mode, 0 of them under 0
   stage cts: done in 4614 s

   M2   264612   187514   70.86%   0 / 0 / 0        (global route, r13: 249579 of 370136)
   M7   298520    45601   15.28%   0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 42486.    (first pass, r12: 75066)

Global routing ended without overflow after 30 extra passes, with M2 at 71% of its reduced
capacity and 25% less M2 demand than r13. Detailed routing then started with 44% fewer
violations than r12, but stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42486.     pass 0, 31.6 min
   [INFO DRT-0199]   Number of violations = 14711.     pass 1, 40.4 min
   [INFO DRT-0199]   Number of violations = 13843.     pass 2, 37.3 min
   [INFO DRT-0199]   Number of violations = 4616.      pass 3, 23.3 min
   [INFO DRT-0199]   Number of violations = 3133.      pass 5
   [INFO DRT-0199]   Number of violations = 2927.      pass 8

   violation type: Metal Spacing
        srcs: net:net39 net:net40
        bbox = (48.3840, 29.6510) - (48.4080, 29.6710) on Layer M5

Diagnosis
---------

- Of the 3,133 violations in the report after pass 5, 3,030 (97%) lie within 2.5 um of the
  pin edges of the two payload SRAMs (``u_rdq_payload`` and ``u_wrq_payload``,
  fakeregfile_64x64), mostly end-of-line keep-outs on M2, M4 and M5, shorts and ``Rect
  Only`` on M4. The four FIFO SRAMs have almost none.
- The macro plan snapped each SRAM's bottom edge to the rows (0.27 um) only. The payload
  SRAMs came to 17.010 um, which puts every one of their 208 pins 18 nm off the M4 tracks
  (0.048 um pitch); the FIFO SRAMs at 71.280 um are on the tracks. Each pin then needs an
  off-track jog, and the router could not clear them.
- Nothing else stood out, so the run was stopped after pass 8 rather than left to its 64
  passes.

Other findings on r14's tree database
-------------------------------------

- ``signoff`` equiv and rtl passed, and crossings and structure had nothing failing but
  the pending rows that r13 needed (the gate clone fix of commit 8be610b held).
- gatesim failed the test-mode run on the tree netlist, first at the register port and
  then at the issue-record port. Both were the bench's own checks, which judged the ports
  between the end of shift and the power-on reset that follows, while the output flops
  held chain data (commits b20cf46 and 98410cd).

Fix for the next run
--------------------

The macro plan snaps an SRAM's bottom edge to 2.16 um from the die origin, where the rows
and the M4 tracks meet, and the floorplan check fails on any macro pin off the M4 tracks (it
reports 208 pins off the tracks for each payload SRAM on r14's floorplan). Scan insertion
now leaves the clock mux's gates off ``scan_en`` itself, so the step after the tree that
retied them was dropped. r15 runs from scan insertion with these changes.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 / r13
     - r14
   * - hold under 0 ps after the tree, any mode, placement parasitics (inputs)
     - 863 (r13)
     - 0
   * - hold buffers (repair), chain buffers (``cts_hold.tcl``)
     - 6,424, none (r13)
     - 6,428, 3,339
   * - ``func_hi`` setup WNS after repair, placement parasitics (ps)
     - -27.4 (r13)
     - -27.4
   * - M2 demand in global routing, overflow
     - 249,579, 0 (r13)
     - 187,514, 0
   * - detailed-routing violations after the first pass
     - 75,066 (r12)
     - 42,486
   * - detailed-routing violations after pass 8
     - not reached (r12 stopped in pass 1)
     - 2,927, stalled

Not checked: timing, power and the layout checks on a routed database, since none was
written.
