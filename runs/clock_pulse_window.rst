Clock pulses and the command window on the routed design
=========================================================

Two own timing checks judge ``clk_mc`` at the level of its edges. ``scripts/clock_pulse_report.tcl``
(``make check-clock-pulse``) gives the high and low pulses at the mux output, at ``clk_mc_out`` and
at every ``clk_mc`` clock pin against the specification's 600 ps.
``scripts/command_window_report.tcl`` (``make check-command-window``) gives the earliest and latest
change of every ``cmd_`` and ``tag_`` port against the rising edge of ``clk_mc_out`` at its own port,
which is the sequencer's capture clock. Both are in ``OWN_CHECKS``, so ``make signoff`` runs them.

Both ran on r15's routed database (``6_final.odb`` with the flow's ``6_final.spef``, whose body is
identical to the sign-off extraction of r15 for SS, FF and TT, since ASAP7 has one rule set), in
``func_hi`` and ``func_lo``, one session per corner, with OpenROAD on two threads, with the
scripts of commit c6e90f8:

.. code-block:: text

   make -o final check-clock-pulse check-command-window AREA=r15 CHECKS=build/layout_r15/checks

Pulse widths
------------

A pulse is taken from the later arrival of its opening edge and the earlier arrival of its closing
edge. It is judged at the corner's nominal delays, since both edges of one pulse pass the same
cells. The SDC's 5% derates on opposite edges are printed beside and not judged. Without derates
the timer's min and max arrivals still differ, by 3.9 ps at the mux output and by 12.3 ps at the
clock pin with the shortest low pulse at SS, and that spread is counted in the pulse. The distortion is how much later the
falling edge arrives than the rising edge, less the half period.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - mux output high, low (ps)
     - ``clk_mc_out`` high, low (ps)
     - clock pins, shortest high, low (ps)
     - distortion at the mux output, added by the tree (ps)
     - verdict
   * - ``func_hi``, SS
     - 665.3, 576.5
     - 676.0, 552.8
     - 666.5, 547.7
     - 44.6, 11.4 to 20.4
     - fail
   * - ``func_hi``, FF
     - 641.5, 604.0
     - 642.2, 595.9
     - 638.6, 591.8
     - 18.9, 2.9 to 7.4
     - fail
   * - ``func_lo``, SS
     - 1,292.1, 1,200.4
     - 1,302.8, 1,176.7
     - 1,293.3, 1,171.7
     - 46.1, 11.4 to 20.4
     - pass
   * - ``func_lo``, FF
     - 1,267.5, 1,228.7
     - 1,268.2, 1,220.5
     - 1,264.6, 1,216.4
     - 19.6, 2.9 to 7.4
     - pass

The check counts 7,037 clock pins of ``clk_mc`` (registers, latches, SRAMs and the clock inputs of
the tree's gates). With the derates, the shortest low pulse at a clock pin is 517.9 ps in
``func_hi`` at SS and 1,141.4 ps in ``func_lo`` at SS.

.. code-block:: text

   clock_pulse_report: func_hi slow mux output u_clk_mux.u_or/Y high 665.3 low 576.5 ps (limit 600), fall 44.6 ps behind the rise, with OCV derates high 655.7 low 566.8 ps: FAIL
   clock_pulse_report: func_hi slow port clk_mc_out high 676.0 low 552.8 ps (limit 600), fall 61.8 ps behind the rise, with OCV derates high 648.1 low 524.9 ps: FAIL
   clock_pulse_report: func_hi slow 7037 clock pins, shortest high 666.5 ps at u_wrq.row[191]$_DFFE_PP_/CLK, shortest low 547.7 ps at u_rdq.g_pair_row[11].g_pair[19].ahead$_DFF_P_/CLK (limit 600), with OCV derates high 636.0 low 517.9 ps: FAIL

``func_hi`` misses the limit at both corners. ``clk_hi`` is high and low for 625 ps, so the mux and
the tree may delay the falling edge by at most 25 ps more than the rising one. Almost all of the
44.6 ps at the mux output comes from the OR3 that joins the three gates. At SS its
``A`` to ``Y`` arc (OR3x4) takes 32.9 ps for a rising and 76.0 ps for a falling edge
(``report_dcalc``). The ``clk_hi`` gate's clock arc adds 3 ps (18.9 and 22.1 ps). The tree of
BUFx12 buffers adds 11.4 to 20.4 ps, and the path from the mux output to ``clk_mc_out`` adds
17.2 ps. At FF the same cells give less than half of that, which still leaves the shortest low
pulse 8.2 ps short at a clock pin and 4.1 ps short at ``clk_mc_out``. ``func_lo`` has a half
period of 1,250 ps and meets the limit with a wide margin.

The fix lies in the RTL or the flow and was not made here. The mux output needs a cell whose
rising and falling delays match, and the tree either cells with matched edges or an inversion
halfway, so that the lag of the first half cancels that of the second. The check gives the
figures to judge such a change.

Command window
--------------

Data launched at a rising edge of ``clk_mc`` must stay stable until the same rising edge of
``clk_mc_out`` has passed at the sequencer (hold, budget 0) and must settle a budget of 40% of
the period before the next one (setup, 500 ps in ``func_hi`` and 1,000 ps in ``func_lo``). The
margins below take the SDC's derates and uncertainties (setup 3% of the period, hold 10 ps), with
late data against an early clock edge for setup and the reverse for hold. Both sides are counted
from the mux output, where ``clk_mc_out`` parts from the registers' tree, so the derates act only
on the parts that differ. Fourteen ``cmd_data`` bits (13 to 1 and 42) are tied to 0 and never
change, and the other 48 ports each have a window.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk_mc_out`` rise after the mux output (ps)
     - data change after ``clk_mc_out`` (ps)
     - setup margin (ps)
     - hold margin (ps)
     - SDC setup, hold slack (ps)
   * - ``func_hi``, SS
     - 162.4 to 186.4
     - 70.7 to 189.1
     - 523.4 (``cmd_data[43]``)
     - 60.7 (``cmd_data[39]``)
     - 553.3, 79.7
   * - ``func_hi``, FF
     - 102.4 to 116.9
     - 38.0 to 98.9
     - 613.6 (``cmd_data[16]``)
     - 28.0 (``cmd_data[39]``)
     - 636.0, 35.4
   * - ``func_lo``, SS
     - 162.4 to 186.4
     - 70.7 to 189.1
     - 1,235.9
     - 60.7
     - 1,265.8, 79.7
   * - ``func_lo``, FF
     - 102.4 to 116.9
     - 38.0 to 98.9
     - 1,326.1
     - 28.0
     - 1,348.5, 35.4

.. code-block:: text

   command_window_report: func_hi slow setup: latest change 189.1 ps after clk_mc_out at cmd_data[43], margin 523.4 ps to the next rise less 37.5 ps uncertainty and the budget of 500.0 ps: pass
   command_window_report: func_hi slow hold: earliest change 70.7 ps after clk_mc_out at cmd_data[39], margin 60.7 ps with 10.0 ps uncertainty and the budget of 0.0 ps: pass
   command_window_report: func_hi slow the SDC's output checks against the mean clk_mc arrival: setup slack 553.3, hold slack 79.7 ps

The window leaves the sequencer its budget in both modes at both corners. The SDC counts the
budget from the mean ``clk_mc`` arrival at the registers, and ``clk_mc_out`` arrives at its port
at about the same time, so the SDC's figures are 20 to 30 ps better than the margins at the port
(29.9 ps of setup and 19.0 ps of hold at SS). The hold margin at FF, 28.0 ps, is the smallest
figure. The sequencer's own wire and hold requirement come out of it, and the interface document
gives no figure for either.

r18
---

r18 (r17's RTL on the outline fixed at freeze) was judged the same way once it was routed, on
its ``6_final.odb`` and the flow's ``6_final.spef`` at the same commit:

.. code-block:: text

   make -o final check-clock-pulse check-command-window AREA=flow CHECKS=build/layout_r18/checks

.. list-table::
   :header-rows: 1

   * - mode, corner
     - mux output low (ps)
     - ``clk_mc_out`` low (ps)
     - clock pins, shortest low (ps)
     - window setup, hold margin (ps)
     - verdict
   * - ``func_hi``, SS
     - 573.3
     - 548.3
     - 544.5
     - 523.1, 49.2
     - pulse fails, window passes
   * - ``func_hi``, FF
     - 604.1
     - 594.3
     - 591.5
     - 615.3, 18.8
     - pulse fails, window passes
   * - ``func_lo``, SS
     - 1,196.9
     - 1,171.9
     - 1,168.2
     - 1,235.6, 49.2
     - pass
   * - ``func_lo``, FF
     - 1,228.4
     - 1,218.7
     - 1,215.9
     - 1,327.8, 18.8
     - pass

The shortest high pulse is 638.4 ps (``func_hi`` at FF). The distortion is 47.9 ps at the mux
output at SS (r15: 44.6 ps), and the tree adds 12.0 to 19.5 ps. The mux output is the same
OR3x4, so r18 misses the pulse limit in ``func_hi`` by as much as r15 does. The window's hold margin at FF
falls to 18.8 ps (``tag_len[2]``), against 33.1 ps of hold slack in the SDC's check, mostly
because ``clk_mc_out`` reaches its port 7 to 13 ps later after the mux output than in r15. These
figures rest on the flow's SPEF, and the sign-off extraction of r18 was not compared with it.

Checks seen failing
-------------------

Each check was run once on an input that it must reject:

.. code-block:: text

   PULSE_LIMIT=1300, func_lo, SS, r15's routed database:
   clock_pulse_report: func_lo slow mux output u_clk_mux.u_or/Y high 1292.1 low 1200.4 ps (limit 1300), fall 46.1 ps behind the rise, with OCV derates high 1282.1 low 1190.3 ps: FAIL
   clock_pulse_report: func_lo slow: FAIL

   func_lo, SS, r15's placed database (3_place.odb) with the placement wire estimate:
   clock_pulse_report: FAIL no clk_mc tree, 3350 of 6679 clock pins hang on the mux output net u_clk_mux.u_or/Y

   WINDOW_SETUP=1200, func_hi, SS, r15's routed database:
   command_window_report: func_hi slow setup: latest change 189.1 ps after clk_mc_out at cmd_data[43], margin -176.6 ps to the next rise less 37.5 ps uncertainty and the budget of 1200.0 ps: FAIL
   command_window_report: func_hi slow: FAIL

Both checks also fail when a driver on a measured path has no parasitics. With the net of
``clkbuf_regs_0_`` (``net838_regs``, at the root of the register tree) taken out of r15's SPEF,
the window's figures moved by 0.3 ps and would have passed:

.. code-block:: text

   clock_pulse_report: FAIL no parasitics at 1 drivers on the measured clock paths, among them clkbuf_regs_0_/Y
   command_window_report: FAIL no parasitics at 1 drivers on the measured paths, among them clkbuf_regs_0_/Y

All five exited with status 1, and the same sessions with r15's own SPEF gave the figures
above. The pulse check also fails on the real figures of ``func_hi``. A missing database or
SPEF stops OpenROAD with an error and status 1.

Not run or not judged
---------------------

- The TT corner and ``shift`` are not measured. ``scan_clk`` has a 10 ns period.
- The derated pulse figures are printed and not judged.
- The parasitics check covers the drivers on the measured paths only. On r15, 436 other
  drivers have none (``report_parasitic_annotation``), the tree's load cells and unused ports
  among them. A SPEF of an older routing with the same net names would pass it.
- The sequencer's hold need and its wire from the port are not known, so the hold margin is
  given against 0 only.
- Across a switch, the pulses come from the mux's handover, which only the bench's zero-delay
  runs cover (specification, Rate switch). The sign-off gate-level runs of r15's routed netlist
  (``rate_switch`` from four starts, 100 switches each) saw 625 ps high and low at
  ``clk_mc_out``, the source's half period, since zero delay has no distortion.
