Clock insertion and pulse on r19's tree
=======================================

On r19's tree (``build/r19``, ``4_cts.odb``) ``scripts/clock_tree_report.tcl`` read 441.1 ps of
``clk_mc`` insertion at SS in ``func_hi`` on the placement estimate, against the specification's
400 ps, and ``scripts/clock_pulse_report.tcl`` read the shortest pulses at the clock pins as
596.3 ps high and 599.7 ps low, against 600 ps (run record r19). This record finds that the
insertion figure counted the mux path twice, measures where the latency and the pulse go level
by level, tries the mux's output cells and three tree-side options in memory on r19's tree, and
runs one tree stage on r19's placement with the chosen changes (``build/tree_t1``).

Unless a section says otherwise, the figures are at SS on the fitted placement estimate
(``CHECK_SPEF=placement``), at nominal delays, in ``func_hi``. Arrivals count from the
``clk_hi`` pin.

Insertion counted twice
-----------------------

``clk_mc`` is generated at the mux output with ``-combinational``. The timer propagates it from
the ``clk_hi`` pin, so the arrival at every register already includes the 114.6 ps from the pin
to the mux output. ``report_clock_latency`` prints that arrival as the network latency and then
adds the same 114.6 ps as source latency:

.. code-block:: text

   Clock clk_mc
   rise -> rise
       min     max
     104.8   114.6 source latency
     267.0         network latency u_wrq.bank[45]$_DFFE_PP_/CLK
             326.6 network latency u_wrq.bank_select[125]$_DFFE_PP_/CLK
   ---------------
     371.8   441.1 latency
              69.4 skew

The full clock path of the latest register shows the same 326.6 ps from the pin
(``report_checks -format full_clock_expanded``):

.. code-block:: text

     4.1    4.1 ^ clk_hi (in)
    24.0   28.1 ^ port_buf_2/Y (BUFx12_ASAP7_75t_SL)
    33.1   61.2 ^ u_clk_mux.u_hi_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
    14.2   75.4 v u_clk_mux.u_hi_inverter_21114/Y (INVx3_ASAP7_75t_R)
    39.2  114.6 ^ u_clk_mux.u_or/Y (NAND3x1_ASAP7_75t_R)
    37.2  151.7 ^ clkbuf_0_net838/Y (BUFx12_ASAP7_75t_SL)
    ...
    55.9  325.5 ^ _99400__clone_7/GCLK (ICGx1_ASAP7_75t_L)
     1.1  326.6 ^ u_wrq.bank_select[125]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The script took the latency line, so it added the mux path twice to the insertion and its
spread between early and late once more to the skew. ``clk_fab`` has no source latency and was
read correctly. The script now takes the earliest and latest rising arrival of the clock over all
register clock pins from the timer's paths, and fails unless the latency report agrees with them
in one of the two readings (network latency from the pin, or source plus network latency), so
that a timer that stops adding the source twice is still read correctly. It prints the part up to
the clock's source beside the insertion.

.. list-table:: ``clk_mc`` at SS, ``func_hi``, the old and the corrected reading
   :header-rows: 1

   * - design, parasitics
     - old insertion, skew (ps)
     - corrected insertion, skew (ps)
     - pin to mux output (ps)
   * - r19 tree, estimate
     - 441.1, 69.4
     - 326.6, 59.6
     - 114.6
   * - r18 tree, estimate
     - 403.4, 73.8
     - 312.8, 69.6
     - 90.6
   * - r18 routed, flow's extraction
     - 380.5, 72.9
     - 301.9, 69.2
     - 78.6

.. code-block:: text

   clock_tree_report: func_hi slow estimate clk_mc insertion 326.6 ps (limit 400) with 114.6 ps to the clock's source, earliest register 267.0 ps, skew 59.6 ps (limit 80), with OCV derates 342.9 and 89.2 ps: pass
   clock_tree_report: func_lo slow estimate clk_mc insertion 329.8 ps (limit 400) with 117.8 ps to the clock's source, earliest register 271.2 ps, skew 58.5 ps (limit 80), with OCV derates 346.3 and 88.6 ps: pass

r19's tree therefore meets the 400 ps with 73 ps to spare in ``func_hi`` and 70 ps in
``func_lo``. ``clk_mc`` has been generated at the mux output since the first constraints, so
every ``clk_mc`` insertion and skew that the script gave in the earlier run records and in the
README was read the old way. Only r18's and r19's were read again. The specification's split of
about 110 ps for the pin route and the mux and 290 ps for the tree compares with 114.6 and
212.0 ps on r19.

The corrected script was seen to fail with the limit set below the real insertion, in the same
session form as above:

.. code-block:: text

   INSERTION_LIMIT=300, func_hi, SS, r19's tree on the estimate:
   clock_tree_report: func_hi slow estimate clk_mc insertion 326.6 ps (limit 300) with 114.6 ps to the clock's source, earliest register 267.0 ps, skew 59.6 ps (limit 80), with OCV derates 342.9 and 89.2 ps: FAIL

The session exited with status 1. The rule that the latency report and the arrivals must agree
was not seen to fail, since no input was found on which they differ.

Where the latency goes
----------------------

``build/tree_study/sink_table.tcl`` (not in the repository) records the clock path of every
``clk_mc`` register, latch and SRAM clock pin on r19's and r18's trees with its arrival and slew
at each pin. The registers fall into two groups: those on the register tree's leaves (4,433 on
r19) and those behind a gate clone (2,128). The table gives the mean delay of each level, wire
into the cell included.

.. list-table:: Mean delay by level, SS, ``func_hi``, estimate (ps)
   :header-rows: 1

   * - level
     - r18, leaf registers
     - r19, leaf registers
     - r18, gated registers
     - r19, gated registers
   * - ``clk_hi`` pin to mux output
     - 90.6
     - 114.6
     - 90.6
     - 114.6
   * - root buffer
     - 22.1
     - 31.1
     - 22.4
     - 37.2
   * - tree levels
     - 25.5, 34.3, 35.2, 37.4
     - 26.7, 34.3, 35.2, 37.5
     - 25.7, 33.2, 37.0
     - 33.8, 37.3
   * - leaf buffer
     - 33.3
     - 33.5
     - 35.6
     - 39.6
   * - gate clone
     -
     -
     - 32.4
     - 46.9
   * - wire to the register
     - 0.6
     - 0.5
     - 1.4
     - 1.3
   * - arrival, mean and latest
     - 278.9, 312.8
     - 313.5, 325.0
     - 278.4, 296.6
     - 310.7, 326.6

The causes, in order of size:

- The mux's output stage adds 24.0 ps from the pin to the mux output (RVT INVx3 and NAND3x1
  against the OR3x4).
- The NAND3x1 drives the two root buffers with a 75.4 ps rising edge (OR3x4: 20.6 ps), which
  makes the register tree's root buffer 9.0 ps slower and the gate tree's 14.8 ps slower.
- The gate tree is one buffer level shallower on r19 than on r18, and the trim after the tree
  brought its clones back to the median register with slow gates: 412 registers behind ICGx1
  RVT or LVT and 755 behind ICGx2 RVT or LVT. The gate clone level takes 46.9 ps on average
  against 32.4 ps on r18, and up to 61.3 ps. The latest register of r19 is behind an ICGx1 LVT
  clone of three registers 17 um apart (4.9 fF of wire, 79.1 ps of slew, 48.2 ps in the gate).
- The SRAM clock pins, now on tree buffers of their own, arrive at up to 324.6 ps, 2 ps before
  the latest register. On r18 the latest sink was ``u_rdq_payload.u_macro/rclk`` on a leaf,
  24.4 ps after the leaf buffer.

The latest 1% of the registers on r19 (65) are 35 on leaves, 28 behind RVT and LVT gate clones
(22 of them ICGx2 RVT) and 2 SRAM pins. Leaf wires are short (3.9 ps into the leaf buffer on average).

Pulses at the clock pins
------------------------

``build/tree_study/pin_pulses.tcl`` (not in the repository) gives the high and low pulse and the
tree's lag at every clock pin of ``clk_mc``, as the pulse check takes them.

.. list-table:: Shortest pulses by the cell that drives the pin, r19, SS, ``func_hi`` (ps)
   :header-rows: 1

   * - driver
     - pins
     - shortest high
     - shortest low
     - tree lag of the fall
     - early to late spread of the rise, largest
   * - BUFx12 (SLVT) leaf, registers and gates
     - 4,788
     - 607.9
     - 599.7
     - 5.1 to 12.1
     - 19.9
   * - ICGx1 (RVT, LVT)
     - 412
     - 596.3
     - 602.3
     - -1.3 to 7.0
     - 25.0
   * - ICGx2 (RVT, LVT)
     - 755
     - 597.0
     - 604.6
     - -0.8 to 4.2
     - 23.5
   * - ICGx1 to ICGx5 (SLVT)
     - 531
     - 598.9
     - 603.6
     - -0.5 to 8.3
     - 24.0
   * - ICGx3, ICGx5 (RVT, LVT)
     - 430
     - 599.9
     - 599.7
     - 0.5 to 10.7
     - 23.2

Two effects set the pulses. Each buffer level delays the fall about 2 ps more than the rise,
so the leaves, six BUFx12 below the mux, lag by up to 12.1 ps and have the shortest low pulses,
while a gate clone's rising output is the slower edge and its registers have the shortest high
pulses. Both pulses also lose the spread between the early and the late arrival of each edge,
which the check counts. Without derates this spread comes from the Liberty views, which give
every input pin a range of capacitance (0.338 to 0.462 fF at an SDFHx1 clock pin) whose lower end
the timer takes for early and upper end for late arrivals. It is 9.8 ps at the mux output and 20
to 25 ps at the clock pins, largest behind the weak RVT and LVT gates. The high and low pulses at
a pin then add up to 1,202.0 to 1,216.8 ps (median 1,213.5 ps). On the leaves the least is
1,211.9 ps. Behind the gates it is 1,202.0 ps, and 417 gated pins have less than 1,206 ps, 364 of
them behind RVT and LVT gates and 53 behind SLVT gates. At such a pin no mux can put both pulses
above 603 ps. The mux also moves every pin the same way, and the leaves want the fall earlier
while the gated registers want it later.

Candidates
----------

The mux's three inverters and its NAND3 were swapped in memory on r19's tree
(``build/tree_study/mux_sweep.tcl``, not in the repository) with ``replace_cell`` and the estimate
made again. Every form keeps the RTL's structure, three inverted gate outputs joined by a NAND3,
and only the size and threshold voltage change. The three inverters always take the same cell.
Insertion is the corrected reading (the latest register's arrival from the pin).

.. list-table:: Mux output stage on r19's tree, SS, ``func_hi`` (ps)
   :header-rows: 1

   * - NAND3, inverters
     - pin to mux output
     - insertion
     - mux output high, low
     - clock pins, shortest high, low
   * - NAND3x1, INVx3 RVT (r19)
     - 114.6
     - 326.6
     - 610.0, 621.0
     - 596.3, 599.7
   * - NAND3x1, INVx4 RVT
     - 114.7
     - 326.6
     - 609.5, 621.9
     - 595.7, 600.6
   * - NAND3x1, INVx6 RVT
     - 117.6
     - 329.6
     - 608.0, 622.3
     - 594.2, 601.1
   * - NAND3x1, INVx3 LVT
     - 103.5
     - 313.7
     - 612.9, 620.8
     - 598.8, 600.0
   * - NAND3x1, INVx6 LVT
     - 106.1
     - 316.3
     - 611.7, 621.5
     - 597.5, 600.9
   * - NAND3x1, INVx3 SLVT (chosen)
     - 96.7
     - 305.9
     - 614.6, 620.5
     - 600.5, 599.9
   * - NAND3x1, INVx4 SLVT
     - 97.0
     - 306.1
     - 614.6, 620.7
     - 600.5, 600.2
   * - NAND3x1, INVx6 SLVT
     - 99.4
     - 308.6
     - 613.8, 620.8
     - 599.6, 600.4
   * - NAND3x2, INVx3 RVT
     - 106.0
     - 313.8
     - 614.2, 615.6
     - 600.3, 594.7
   * - NAND3x2, INVx4 RVT
     - 105.4
     - 313.2
     - 613.8, 617.0
     - 599.8, 596.3
   * - NAND3x2, INVx3 LVT
     - 97.1
     - 304.0
     - 616.1, 616.5
     - 602.0, 595.4
   * - NAND3x2, INVx3 SLVT
     - 91.7
     - 297.9
     - 616.9, 617.2
     - 603.0, 595.9
   * - NAND3x2, INVx4 SLVT
     - 91.3
     - 297.5
     - 617.2, 617.5
     - 603.3, 596.3

The SLVT cells of the RTL's sizes gain 17.9 ps to the mux output and 20.7 ps at the latest
register, 2.8 ps of it because the root buffers see a 37 ps edge in place of 75 ps. Their fall
still leads the rise by 3.1 ps at the mux output, which suits the leaves. The NAND3x2 gains
another 8 ps but brings the lead to 0.1 ps, and the shortest low pulse falls to 596 ps. Larger
inverters only load the gate and delay the rise.

The tree-side options were tried on top of the chosen mux cells:

.. list-table:: Tree options on r19's tree with the SLVT mux cells, SS, ``func_hi`` (ps)
   :header-rows: 1

   * - option
     - insertion
     - clock pins, shortest high, low
     - verdict
   * - none
     - 305.9
     - 600.5, 599.9
     -
   * - every tree gate on SLVT at its own drive (314 gates)
     - 304.2
     - 603.1, 599.9
     - taken, as the trim's choice
   * - the same with a drive of at least 2
     - 304.2
     - 603.1, 599.9
     - no gain over the above
   * - every leaf buffer BUFx16f (SLVT)
     - 312.8
     - 601.6, 597.5
     - rejected
   * - every leaf buffer BUFx24 (SLVT)
     - 316.0
     - 602.4, 597.4
     - rejected
   * - gates on SLVT, inverters INVx3 LVT
     - 306.4
     - 602.6, 599.7
     - rejected
   * - gates on SLVT, inverters INVx4 RVT
     - 310.0
     - 601.4, 600.4
     - rejected

The gate swap in memory leaves the clones where the tree put them, so the skew grows (by 7.5 ps
in the old reading). In the flow the trim chooses among the SLVT gates instead. Larger leaf
buffers load the level above and lengthen the leaves' lag. The leaves' lag of up to 12 ps comes
from six BUFx12 levels in a row, and only a tree with fewer levels or with an inversion halfway
would remove it. Neither was tried, and no option of the tree builder (cluster size or diameter)
was tried, since each needs a run of the tree stage of its own.

At FF and in ``func_lo`` the chosen cells were measured in the same way:

.. list-table:: Chosen cells at the other corner and mode, in memory on r19's tree (ps)
   :header-rows: 1

   * - mode, corner, design
     - pin to mux output
     - insertion
     - clock pins, shortest high, low
   * - ``func_hi``, FF, r19
     - 66.7
     - 200.2
     - 612.6, 609.9
   * - ``func_hi``, FF, SLVT mux and gates
     - 60.8
     - 193.7
     - 613.8, 610.1
   * - ``func_lo``, SS, r19
     - 117.8
     - 329.8
     - 1,223.6, 1,224.6
   * - ``func_lo``, SS, SLVT mux and gates
     - 100.2
     - 307.7
     - 1,229.2, 1,225.7
   * - ``func_lo``, FF, r19
     - 70.9
     - 204.4
     - 1,238.3, 1,235.7
   * - ``func_lo``, FF, SLVT mux and gates
     - 65.1
     - 198.0
     - 1,239.2, 1,236.1

Changes in the flow
-------------------

- ``flow/cts_pre.tcl`` puts the NAND3 ``u_clk_mux.u_or`` and the three inverters that drive it on
  SLVT cells of the RTL's sizes before the tree and marks them dont_touch. The inverters are
  found as the NAND3's drivers, because a repair in r19's tree stage renamed the ``clk_hi``
  inverter to ``u_clk_mux.u_hi_inverter_21114``. The RTL keeps its RVT cells, so ``make bench``
  and ``make mux-equiv`` were not run again. The function and the structure are the RTL's.
- ``flow/cts_post.tcl`` offers the gate trim SLVT gates only (ICGx1, x2, x3 and x5).

Trial tree_t1
-------------

The tree stage ran once on r19's placement with both changes: ``build/r19``'s results,
objects, logs and reports copied to ``build/tree_t1``, the stages up to placement stamped with
``ORFS=true ORFS_BACKEND=true`` (``3_place.odb`` is r19's byte for byte), and
``make cts AREA=tree_t1`` under ``taskset`` on four CPUs. The clock reports ran on its
``4_cts.odb`` with the placement estimate in both functional modes at both corners, followed by
``make stage-timing AREA=tree_t1 TIMING_STAGE=4_cts``, ``make estimate-slew AREA=tree_t1``,
``scripts/check_floorplan.tcl`` and ``scripts/check_cells.tcl`` on the same database. r19's
figures are from its own ``4_cts.odb`` with the corrected clock report.

The tree builder's inputs did not change, and it made the same numbers of buffers and dummy
loads as in r19. The trim changed 303 gates (r19: 341) and left the largest offset of a clone's
registers from the median at 36.6 ps (r19: 26.6 ps), because no SLVT gate is as slow as an ICGx1
RVT. Five of the trimmed gates are on ``clk_fab``, whose latest register comes 20.5 ps earlier
with them on SLVT.

.. code-block:: text

   cts: 303 clock gates trimmed, largest offset from the median register 41.4 ps before and 36.6 ps after
   clock_tree_report: func_hi slow estimate clk_mc insertion 300.4 ps (limit 400) with 92.9 ps to the clock's source, earliest register 235.9 ps, skew 64.5 ps (limit 80), with OCV derates 315.4 and 91.3 ps: pass
   clock_pulse_report: func_hi slow 6916 clock pins, shortest high 602.7 ps at u_wrq.row[212]$_DFFE_PP_/CLK, shortest low 599.3 ps at u_wrq.g_pair_row[4].g_pair[16].ahead$_DFF_P_/CLK (limit 600), with OCV derates high 575.3 low 570.5 ps: FAIL
   4_cts func_hi setup_wns_ps -21.7 setup_tns_ps -251.5 hold_wns_ps 9.3
   4_cts func_lo setup_wns_ps 22.6 setup_tns_ps 0.0 hold_wns_ps 9.3
   4_cts shift setup_wns_ps 613.3 setup_tns_ps 0.0 hold_wns_ps -13.8

.. list-table:: After the tree, placement estimate
   :header-rows: 1

   * - figure
     - r19
     - tree_t1
   * - ``clk_mc`` insertion, skew, SS, ``func_hi`` (ps)
     - 326.6, 59.6
     - 300.4, 64.5
   * - ``clk_mc`` insertion, skew, SS, ``func_lo`` (ps)
     - 329.8, 58.5
     - 307.7, 63.8
   * - ``clk_mc`` insertion, skew, FF, ``func_hi`` (ps)
     - 200.2, 39.2
     - 191.9, 42.7
   * - ``clk_mc`` insertion, skew, FF, ``func_lo`` (ps)
     - 204.4, 38.4
     - 198.0, 42.0
   * - ``clk_hi`` pin to mux output, SS (ps)
     - 114.6
     - 92.9
   * - ``clk_fab`` insertion, skew, SS (ps)
     - 279.9, 67.3
     - 259.4, 46.7
   * - mux output high, low, SS, ``func_hi`` (ps)
     - 610.0, 621.0
     - 615.4, 619.8
   * - ``clk_mc_out`` high, low, SS, ``func_hi`` (ps)
     - 609.3, 605.5
     - 614.5, 605.1
   * - clock pins, shortest high, low, SS, ``func_hi`` (ps)
     - 596.3, 599.7
     - 602.7, 599.3
   * - clock pins, shortest high, low, FF, ``func_hi`` (ps)
     - 612.6, 609.9
     - 613.7, 610.2
   * - tree distortion, SS (ps)
     - -1.3 to 12.1
     - -1.0 to 11.7
   * - setup WNS, TNS ``func_hi``; WNS ``func_lo`` (ps)
     - -21.7, -251.6; +19.4
     - -21.7, -251.5; +22.6
   * - hold WNS functional; ``shift`` (ps)
     - +9.3; -14.0
     - +9.3; -13.8
   * - hold buffers of the repair; chain buffers
     - 2,006; 3,105 and 479
     - 1,997; 3,011 and 352
   * - instances; utilization (floorplan check)
     - 65,097; 65.9%
     - 64,865; 65.8%
   * - SLVT share (cell check)
     - 15.9%
     - 16.4%
   * - input pins over the slew limit (estimate)
     - 5, worst 498.3 ps
     - 5, worst 498.3 ps
   * - tree stage
     - 3,671 s
     - 2,306 s on four CPUs

``func_lo`` passes the pulse check at both corners and ``func_hi`` at FF, as on r19. At SS in
``func_hi`` the high pulse now passes with 2.7 ps to spare, and the low pulse misses by 0.7 ps at
the same leaf registers as before (``u_wrq.g_pair_row[*].ahead``, six BUFx12 below the mux).
The insertion meets the specification with about 100 ps to spare in both modes. The floorplan
check still fails on the utilization after the tree (65.8% against 62%) and on the issue FIFO's
SRAM logic, as on r19. The tree stage is shorter mainly in the repair (1,745 s against 2,745 s),
on a machine that was loaded differently.

The mux cells were swapped once more in memory on tree_t1's tree, to see how far the mux alone
can balance the two pulses there:

.. list-table:: Mux output stage on tree_t1's tree, SS, ``func_hi`` (ps)
   :header-rows: 1

   * - NAND3, inverters
     - pin to mux output
     - insertion
     - fall behind rise at the mux output
     - clock pins, shortest high, low
   * - NAND3x1, INVx3 SLVT (tree_t1)
     - 92.9
     - 300.4
     - -2.3
     - 602.7, 599.3
   * - NAND3x1, INVx4 SLVT
     - 93.2
     - 300.7
     - -2.8
     - 602.3, 599.7
   * - NAND3x1, INVx6 SLVT
     - 95.6
     - 303.1
     - -3.5
     - 601.2, 600.0
   * - NAND3x1 SLVT, INVx3 LVT
     - 94.6
     - 302.1
     - -2.3
     - 602.5, 598.8
   * - NAND3x1 SLVT, INVx4 LVT
     - 94.9
     - 302.4
     - -2.9
     - 601.9, 599.4
   * - NAND3x1 SLVT, INVx4 RVT
     - 97.6
     - 305.1
     - -3.0
     - 601.3, 598.9
   * - NAND3x1 SLVT, INVx6 RVT
     - 100.5
     - 307.9
     - -4.4
     - 599.4, 599.6
   * - NAND3x1 LVT, INVx3 SLVT
     - 97.4
     - 306.0
     - -3.4
     - 601.5, 599.6
   * - NAND3x2, INVx3 SLVT
     - 87.5
     - 292.0
     - +0.8
     - 605.5, 595.1

Only the INVx6 reaches 600.0 ps low, with 601.2 ps high, and no form reaches 601 ps in both. The
flow keeps the INVx3.

Stronger tree buffers were swapped in the same way on tree_t1's tree. With the two root buffers
on BUFx16f or BUFx24 the mux output is 9.7 ps later under their input load, and the shortest high
pulse falls to 597.5 ps. With every buffer above the leaves on BUFx16f the latest register is
14.4 ps earlier (286.0 ps) and the pins have 598.4 ps high and 600.0 ps low. A NAND3x2 on top of
that gives 275.0 ps, 602.1 ps high and 596.1 ps low. None of these was put into the flow.

Not run
-------

- Global routing, detailed routing, extraction and sign-off were not run on tree_t1, so its
  figures are the placement estimate's. On r18 the estimate read ``clk_mc``'s insertion 10.9 ps
  higher than the flow's extraction, with the corrected reading.
- The TT corner and ``shift`` were not measured by the clock reports.
- No second tree stage was run, so a tree with fewer buffer levels below the mux, an inversion
  halfway, other cluster sizes or diameters of the tree builder and other root buffers were not
  tried.
- ``make bench``, ``make mux-equiv`` and the gate-level runs were not run, since the RTL did not
  change. The routed netlist will carry SLVT cells for the mux's NAND3 and inverters where the
  RTL names RVT cells. Whether the equivalence and gate-level runs accept that was not tried.
- The hold effect of the gates' larger offsets from the median was judged only by the tree
  stage's own figures above, not by the hold causes report.

Open
----

- The shortest low pulse of ``clk_mc`` at the clock pins misses 600 ps by 0.7 ps at SS in
  ``func_hi`` on the estimate, and neither pulse has 3 ps over the limit. The leaves'
  lag and the gates' early to late spread are properties of the tree, not of the mux.
- The rule of the clock report that the latency report and the arrivals agree has not been seen
  to fail.
- The clone offsets from the median after the trim grew from 26.6 to 36.6 ps.
