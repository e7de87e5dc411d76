Pass-through band
=================

The 280 data and side bits of the pass-through enter on M4 at the west edge between y 47.10 and
87.28 um, one pin every third track, and leave at the same height on the east edge. Stage 1
sits beside the west pins and stage 2 beside the east ones, both on ``clk_fab``, so that the
bus crosses the core once, in its northern half. The specification names the risk that the bus
takes the horizontal tracks through the middle where the queues sit, and r15's first global
route overflowed beside the west pins. This record measures where the bus and the other wires
run in r15 and r18, routed and globally routed, before any band is reserved.

``scripts/pass_through_tracks.tcl`` (``make pass-through-tracks TRACKS_RUN=r15``) traces every
bit from its west pin through buffers, hold chains and both stages to its east pin. On the
routed database it reports the layers of the bus, the track on which each bit crosses the
middle of the core, and the horizontal tracks that routed signal wires take at seven vertical
cut lines, inside the band and south of it. Tracks under a power strap or an SRAM are left out
of the count. On the global-routed database it reads the usage and capacity that the router
stored for each 0.57 um gcell, in which the layer adjustment and the blockages count as used.

Where the bus runs
------------------

.. code-block:: text

   pass-through pins from y 47.10 to 87.28 um, core x 2.16 to 174.26 um
   request queue cells (middle 80%): x 12.9 to 161.4 um, y 6.2 to 53.5 um
   bus: 280 bits in 4333 nets, 120 of the 280 stage 2 flops more than 10 um from the east edge
   routed horizontal length of the bus: M2 4783 um, M4 19569 um, M6 35268 um
   bits crossing x 88.2 um: 280 (M2 7 M4 77 M6 196), 93 of them within 0.5 um of their pin height, median offset 5.0 um, largest 38.6 um
   bits crossing there below the band: 0

The bus stays in the band. Most of it runs on M6, and no bit crosses the middle south of
y 47.1 um. The middle 80% of the request queues' cells lie below y 53.5 um, which reaches 6 um
into the band. The 4,333 nets are mostly the hold chains in front of stage 1 and the buffers
that repair put along the bus.

Tracks at the cut lines, r15 routed: the share of the free tracks that signal wires take in
the band (with the number of free tracks) and south of it, and the tracks of the bus in the
band:

.. list-table::
   :header-rows: 1

   * - x (um)
     - M4 band
     - M4 south
     - M6 band
     - M6 south
     - bus on M4, M6
   * - 23.7
     - 52.5% of 514
     - 62.5%
     - 38.4% of 580
     - 47.2%
     - 61, 174
   * - 45.2
     - 64.3% of 858
     - 76.5%
     - 59.8% of 580
     - 60.8%
     - 69, 177
   * - 66.7
     - 53.8% of 858
     - 61.7%
     - 50.2% of 580
     - 47.2%
     - 81, 171
   * - 88.2
     - 69.1% of 858
     - 73.9%
     - 61.4% of 580
     - 67.1%
     - 64, 183
   * - 109.7
     - 53.6% of 858
     - 63.9%
     - 52.6% of 580
     - 50.5%
     - 54, 179
   * - 131.2
     - 54.5% of 858
     - 59.9%
     - 53.8% of 580
     - 40.0%
     - 33, 194
   * - 152.7
     - 61.5% of 514
     - 67.9%
     - 47.9% of 580
     - 48.1%
     - 47, 178

The bus takes 30 to 33% of the free M6 tracks in the band and 4 to 12% of the M4 tracks. With
it, the band's M4 is less full than the M4 south of it at every cut, and its M6 about as full
as the M6 south of it. The north FIFOs leave 514 M4 tracks in the band at the outer cuts. M2
holds 24 to 33% of its tracks in the band and 28 to 49% south of it.

r18, routed from the global route of the frozen outline (``build/flow``), keeps the bus in
the band in the same way:

.. code-block:: text

   bus: 280 bits in 4527 nets, 120 of the 280 stage 2 flops more than 10 um from the east edge
   routed horizontal length of the bus: M2 5254 um, M4 21449 um, M6 36906 um
   bits crossing x 88.2 um: 279 (M2 7 M4 94 M6 178), 137 of them within 0.5 um of their pin height, median offset 0.5 um, largest 34.5 um
   bits crossing there below the band: 1

In the middle its band is less full than the south (M4 64.7% against 71.7%, M6 51.0% against
60.3% at x 88.2 um). At the west cut (x 23.7 um) the band is the fuller side on M4 (67.9%
against 59.7%) and M6 (58.3% against 47.2%), where the bus takes 109 M4 and 245 M6 tracks,
more than one a bit: the hold chains in front of stage 1 and the output runs of the misplaced
stage 2 flops (below) cross there besides the bus. One bit's crossing at x 88.2 um was not
found among the horizontal wires.

Global route
------------

Mean of the stored usage over capacity per gcell, r15 (``5_1_grt.odb``) and r18
(``build/flow``, global route of the frozen outline). No gcell is over 100% in either run:

.. list-table::
   :header-rows: 1

   * - region
     - M2 r15, r18
     - M4 r15, r18
     - M6 r15, r18
   * - west pins, first 10 um
     - 93.2%, 93.3%
     - 75.8%, 85.4%
     - 78.7%, 84.8%
   * - east pins, last 10 um
     - 83.1%, 82.1%
     - 42.3%, 39.9%
     - 51.8%, 51.7%
   * - band, middle third
     - 88.9%, 89.1%
     - 75.8%, 73.2%
     - 81.7%, 75.4%
   * - south of the band
     - 88.7%, 88.4%
     - 73.5%, 72.0%
     - 68.3%, 67.2%
   * - queues
     - 90.1%, 90.1%
     - 77.2%, 76.7%
     - 73.6%, 73.6%

The guides of the bus cross the middle mainly on M6 and M4 (203 and 93 in r15, 182 and 110 in
r18). The queues' gcells are about as full on M4 and M6 as the middle of the band, and M2 is near
its adjusted capacity everywhere. The one region that stands out is the west edge, where r18's
M4 and M6 are 9 to 12 points fuller than the middle of the band and 1.6 to 2.1 times as full
as the east edge.

Stage 2 beside the west pins
----------------------------

The west edge carries, besides the 280 input pins and their hold chains, 120 of the 280 stage 2
flops: ``out_data[160]`` to ``out_data[255]`` and the 24 side bits, whose pins lie above
y 70 um, sit at x 15 to 17 um instead of at the east edge. ``yerres::place_near`` took the
first segment of the row in which the clamped slot was free, and beside the north FIFOs the
row is split by the read FIFO's SRAM, so the segment west of it came first. These bits then
cross the core from stage 2 to their east pins as outputs. r15's and r18's placements
have this, and the floorplan check had no rule for it. From commit 5cdf8f9 ``place_near`` skips a
segment whose nearest slot lies beyond its search reach, and ``check_floorplan.tcl`` fails a
placed design with a stage flop more than 10 um from its edge:

.. code-block:: text

   check_floorplan: FAIL 120 pass-through flops of the second stage lie more than 10 um from the east edge (u_pass_through.out_data[160]$_DFF_P_ 156.2 um, u_pass_through.out_data[161]$_DFF_P_ 157.7 um, u_pass_through.out_data[162]$_DFF_P_ 156.2 um)

That is r15's and r18's ``3_place.odb``. The corrected ``place_near``, run alone on r18's
floorplan, puts all 564 pass-through flops within 10 um of their edges (121 stage 2 flops away
from the east edge before). Placement has not been run with it.

The report script fails when its database is missing, when no pass-through pin or fewer than
280 stage 2 flops are found, or when the global-routed database holds no gcell grid or no guide
of the bus:

.. code-block:: text

   pass_through_tracks: FAIL build/r15/results/asap7/yerres_sched/base/3_place.odb holds no gcell grid
   pass_through_tracks: FAIL build/r99/results/asap7/yerres_sched/base/6_final.odb is missing

Outcome
-------

The bus does not take the queues' tracks: it keeps to the band, on M6 for the most part, and
the queues sit below it. No band is reserved, since a reservation would only take tracks from
the other nets in the northern half. Part of the congestion beside the west pins is the 120
stage 2 flops that stand there by mistake, with their clock and output wires. How large a part
was not measured. The nets of r15's worst paths climb into the band from the
queues (see the run record Estimate correlation), so the band's spare M4 and M6 tracks are in
use by the logic below it.

Not done: a global route with the corrected stage 2 placement, which needs placement, the
clock tree and global routing again.
