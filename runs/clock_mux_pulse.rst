Clock mux output stage
======================

On r18's routed design (release 1.0) the ``clk_mc`` low pulse in ``func_hi`` is 544.5 ps at SS
and 591.5 ps at FF at the clock pins, against the specification's 600 ps. ``clk_hi`` is high and
low for 625 ps, so the mux and the tree may delay the falling edge by at most 25 ps more than the
rising one. The mux output alone took 47.9 ps of it at SS. Its OR3x4 falls 74.5 ps after its
input and rises 30.9 ps after it (``report_dcalc`` at r18's load), because the falling output
follows the rise of the cell's inner NOR3 through three series PMOS. The route from the
``clk_hi`` pin to the gate adds 2.5 ps and the gate 1.7 ps.

The mux now inverts each gate output (INVx3) and joins the three inverted clocks in a NAND3x1,
which keeps the instance name ``u_or``. The logic is the OR3's, and each gate still closes on its
own clock's low phase, so the handover is unchanged. The falling output now comes from the
NAND3's series NMOS, and the inverter's slower rise offsets it.

Cells alone
-----------

The candidates were timed as small netlists of the real cells with OpenROAD's timer on the kit's
SS and FF NLDM views, all three threshold voltages, without derates. Each netlist repeats r18's
conditions:

- ``clk_hi`` reaches the gate's ``CLK`` with r18's slew (23.4 ps rising and 24.0 ps falling at
  SS, 19.0 and 19.2 ps at FF).
- The gate is an ICGx2 (SLVT), to which the tree step resizes every gate with one load.
- The output drives r18's root loads, two BUFx12 (SLVT) and 0.9 fF of wire, 3.3 fF in all. The
  gate's output net has 0.65 fF of wire and every other inner net 0.4 fF.

Rise and fall are the delays from the ``clk_hi`` edge at the gate to the root buffers' inputs.
The distortion is the fall less the rise. The column after the first buffer is taken at the input
of the next tree buffer and includes the effect of the root's slews. The double-load column has
another 3.3 fF on the root. The generator and the netlists are in ``build/pulse_cells``, which is
not in the repository. For r18's cells the netlist gives 45.3 ps at SS and 18.6 ps at FF. r18's
routed timing gives 45.4 and 18.7 ps once the 2.5 and 0.2 ps of the pin route are taken off.

.. list-table:: Distortion by structure, hi path, ICGx2 gate, r18's root load
   :header-rows: 1

   * - structure
     - SS rise, fall (ps)
     - SS distortion (ps)
     - SS after first buffer (ps)
     - SS double load (ps)
     - FF rise, fall (ps)
     - FF distortion (ps)
   * - OR3x4 (r18)
     - 46.7, 92.0
     - 45.3
     - 51.6
     - 47.3
     - 25.5, 44.2
     - 18.6
   * - OR3x4 behind an ICGx1 (the RTL before the tree step)
     - 62.8, 103.2
     - 40.4
     - 46.7
     - 42.4
     - 31.4, 48.9
     - 17.5
   * - OR3x2
     - 46.2, 77.1
     - 30.9
     - 35.0
     - 31.1
     - 24.8, 37.7
     - 13.0
   * - OR3x1
     - 54.0, 75.1
     - 21.1
     - 23.9
     - 17.4
     - 28.0, 37.7
     - 9.7
   * - OR2x2, with the scan gate joined before it
     - 50.9, 60.3
     - 9.4
     - 11.6
     - 7.9
     - 27.5, 30.8
     - 3.4
   * - OR2x6, with the scan gate joined before it
     - 46.9, 58.8
     - 11.9
     - 14.8
     - 12.0
     - 25.9, 30.1
     - 4.2
   * - AND2x2, then OR3x4
     - 76.0, 122.0
     - 46.0
     - 52.3
     - 48.0
     - 40.0, 58.6
     - 18.6
   * - AND3x2, then OR2x4
     - 95.0, 94.1
     - -0.9
     - 2.5
     - -0.8
     - 49.8, 46.2
     - -3.5
   * - NOR3x2, then INVx3 at the output
     - 58.3, 57.0
     - -1.3
     - 0.1
     - -2.6
     - 30.9, 30.3
     - -0.6
   * - NAND2x2 (both inputs), then NAND3x1
     - 74.6, 70.4
     - -4.2
     - -4.3
     - -11.3
     - 38.3, 38.4
     - 0.1
   * - INVx2, then NAND2x2, with the scan gate joined by a NOR2
     - 53.5, 50.8
     - -2.7
     - -3.0
     - -6.2
     - 28.4, 27.0
     - -1.4
   * - INVx3, then NAND3x2
     - 55.3, 51.5
     - -3.7
     - -4.8
     - -7.6
     - 29.3, 28.0
     - -1.2
   * - INVx3, then NAND3x1 (chosen)
     - 62.2, 53.7
     - -8.5
     - -9.0
     - -15.6
     - 32.1, 29.3
     - -2.8
   * - INVx4, then NAND3x1
     - 63.2, 53.9
     - -9.4
     - -9.9
     - -16.5
     - 32.5, 29.7
     - -2.8

A falling edge that leads the rising one lengthens the low pulse and shortens the high pulse.
The tree delays the fall by another 5 to 12 ps at SS, so a mux whose fall leads by a few
picoseconds leaves the most room for it. The INVx3 and NAND3x1 pair leads by the most among the
three-cell forms. At twice the root load its lead grows by 7 ps, which would still leave the
trial's high pulse of 610.9 ps at the mux output above 600 ps. It adds 15.5 ps to the rising edge at SS, less than the compensating and NAND-pair forms.
Its output rises in 66.0 ps at SS against 20.4 ps for the OR3x4, which is well inside the Liberty
limit. The clock-pin slew limit applies at the sinks only. A NAND3x2 gives steeper edges but a
distortion close to zero, and in the trial below its shortest low pulse at a clock pin is 4.7 ps
shorter. An inverter at the output was not taken, because the flow finds a
sink's clock root by walking back through inverters and buffers, so the root would move from
the mux output to the NOR3.

Trial on r18's routed design
----------------------------

The new stage was put into r18's routed database in memory, and the pulse check was run on it
with r18's SPEF, in both functional modes at both corners. The OR3x4 became a NAND3x1 in place,
and three INVx3 were added at its location. The three new nets were given 0.4 fF of wire and the
gates' output nets 0.65 fF, because they lose their extracted parasitics when they are
reconnected. The parasitics check of the script was relaxed for these six nets only. The trial
script is a copy of ``scripts/clock_pulse_report.tcl`` in ``build/pulse_cells`` with these edits,
and its logs are in ``build/pulse_checks/trial``. The NAND3x2 variant was run the same way in
``func_hi`` only. The r18 rows are from ``make check-clock-pulse`` on r18 with the changed
constraints, and they equal those of the release 1.0 run.

.. list-table:: ``func_hi``, nominal delays
   :header-rows: 1

   * - corner, design
     - mux output high, low (ps)
     - ``clk_mc_out`` high, low (ps)
     - clock pins, shortest high, low (ps)
     - tree distortion (ps)
   * - SS, r18
     - 668.9, 573.3
     - 678.5, 548.3
     - 671.4, 544.5
     - 12.0 to 19.5
   * - SS, trial
     - 610.9, 622.0
     - 612.2, 602.1
     - 605.1, 598.4
     - 4.8 to 12.3
   * - SS, trial with NAND3x2
     - 614.6, 617.1
     - 615.9, 597.5
     - 608.8, 593.7
     - 4.2 to 11.7
   * - FF, r18
     - 641.5, 604.1
     - 642.6, 594.3
     - 638.4, 591.5
     - 3.4 to 7.1
   * - FF, trial
     - 618.1, 623.1
     - 616.8, 614.5
     - 612.6, 611.7
     - 1.3 to 5.0
   * - FF, trial with NAND3x2
     - 619.1, 621.2
     - 617.7, 612.7
     - 613.4, 609.9
     - 1.0 to 4.7

.. code-block:: text

   clock_pulse_trial: func_hi slow mux output u_clk_mux.u_or/Y high 610.9 low 622.0 ps (limit 600), fall -5.9 ps behind the rise, with OCV derates high 602.3 low 613.3 ps: pass
   clock_pulse_trial: func_hi slow port clk_mc_out high 612.2 low 602.1 ps (limit 600), fall 4.2 ps behind the rise, with OCV derates high 583.6 low 573.6 ps: pass
   clock_pulse_trial: func_hi slow 6862 clock pins, shortest high 605.1 ps at u_wrq.bank_select[98]$_DFFE_PP_/CLK, shortest low 598.4 ps at u_rdq.row[155]$_DFFE_PP_/CLK (limit 600), with OCV derates high 576.2 low 568.9 ps: FAIL
   clock_pulse_trial: func_hi fast 6862 clock pins, shortest high 612.6 ps at u_wrq.stamp[81]$_DFFE_PP_/CLK, shortest low 611.7 ps at u_rdq.row[155]$_DFFE_PP_/CLK (limit 600), with OCV derates high 594.6 low 593.1 ps: pass

The mux output meets 615 ps low and 600 ps high at both corners, and ``func_lo`` passes
everywhere. At SS the shortest low pulse at a clock pin is still 1.6 ps short. The tree's lag
fell by 7 ps, since the root's falling edge is now steeper. The high and low pulses at the pins
add up to 1,203.5 ps at SS, 46.5 ps short of the period, because each pulse is taken from the
later opening edge and the earlier closing edge and the timer's min and max arrivals differ at
the pins. No mux alone can then put both pulses more than 1.7 ps over the limit. The rest has to come
from the tree.

What was run
------------

- ``make bench`` (all twelve runs pass, ``rate_switch`` included) with the object in
  ``build/pulse_bench``. The clock monitor saw 625 ps high and low at ``clk_mc_out`` in
  ``latency`` and ``rate_switch``, the zero-delay figure.
- ``make mux-equiv``, a proof that ``clk_mc`` is the same function of the three gate outputs as in
  the frozen RTL, with the combinational cells' Liberty functions. ``make mux-equiv-bad`` runs the
  same proof on a copy with a NOR3 in place of the NAND3, and the proof fails on it.
- ``make rtl-equiv`` passes, with 17,938 points proven. It treats the kit cells as black boxes and
  takes the clock nets as equal without proof (``Presumably equivalent wires`` for ``clk_mc`` and
  ``clk_mc_out`` in its log), so it says nothing about the output stage.
- ``signoff run signoff/yerres_sched.toml --only lock,design,bench``: design passes 14 of 14 items
  and bench 19 of 19. lock was not applicable, as there was no lock to compare against.
- ``make -o final check-clock-pulse AREA=flow`` on r18's routed design with the changed
  constraints, which find the mux output by its name ``u_or``. It gives r18's figures and fails in
  ``func_hi`` as before.
- The trial above, in memory on r18's routed database.

Not run
-------

- The flow was not run on the new RTL. The routed figures will come from the next routed run. The
  trial leaves out the placement of the three inverters and their wires.
- The gate-level runs (``scan-flush``, ``reset-xcheck`` and the sign-off runs of the routed
  netlist) read the kit's Verilog models of INVx3 and NAND3x1 but were not run, since there is no
  netlist of the new RTL yet.
- The TT corner and ``shift`` were not timed.
- The tree step resizes the mux's gates to ICGx2 (SLVT). It does not resize the inverters or the
  NAND3, and nothing stops a later repair from doing so. A resized cell would change the figures
  above.
