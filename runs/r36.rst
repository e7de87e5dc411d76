r36: the clk_mc pulse ECO on r35's logic variant
================================================

r36 is r35's routed logic variant (RTL of commit 3cfa380) with four cells of the ``clk_mc`` root
changed and their nets routed again (``make pulse``, flow of commit 7c64a9c). Every stage through
the logic stage was kept. The RTL is unchanged.

Where the fall is delayed on r35
--------------------------------

``check-clock-pulse`` read r35 in ``func_hi`` at SS as 606.7 ps high (``u_rate_switch.timing[138]``)
and 595.3 ps low (``u_wrq.bank_select[44]``) at the clock pins, against release 1.3's 596.5 ps high
and 598.7 ps low (run r26). The figures below come from the check's own timer setup (the flow's
extraction, the corner's Liberty views, the mode's SDC, propagated clocks, no derates), read in a
session outside the flow (not kept) that prints the earliest and latest arrival of both edges at
each pin of the worst pins' clock paths. The lag is how much later the falling edge arrives than
the rising one, against the pin ``clk_hi``, where the two half periods are 625 ps each.

.. list-table:: r35, ``func_hi`` at SS, nominal delays
   :header-rows: 1

   * - point
     - cell
     - lag after it (ps)
   * - ``port_buf_2`` output
     - BUFx12_ASAP7_75t_SL
     - +2.5
   * - mux gate output (``u_clk_mux.u_hi_gate.u_icg``)
     - ICGx2_ASAP7_75t_SL
     - +3.9
   * - ``clk_hi`` inverter output (``u_clk_mux.u_hi_inverter_19069``)
     - INVx3_ASAP7_75t_R
     - +4.8
   * - mux output (``u_clk_mux.u_or``)
     - NAND3x1_ASAP7_75t_R
     - -4.0
   * - each tree level (BUFx12_ASAP7_75t_SL)
     - 
     - -0.4 to +2.5 more
   * - ``u_wrq.bank_select[44]``, behind six tree levels and an ICGx8DC clone
     - 
     - +8.1
   * - ``u_rate_switch.timing[138]``, behind five tree levels and an ICGx1_L clone
     - 
     - +1.7

Below the first buffer the tree takes the fall 1.4 to 2.5 ps later at every level, and the leaf
gates move it by -2.8 ps (ICGx1) to +1.7 ps (ICGx8DC). Besides the lag, each pulse loses the spread
between the timer's early and late arrival of its two edges at a pin, which grows from 9.4 ps (rise)
and 8.4 ps (fall) at the mux output to 21.6 and 20.0 ps at ``u_wrq.bank_select[44]`` (run record
clk_mc pulse budget: the Liberty input capacitance ranges). So the high and low pulses at a pin add
up to 1,205.9 to 1,217.6 ps, and at every one of the 6,992 clock pins the low pulse was shorter than
the high: all were under 605 ps low, 5,055 under 600 ps, while the least high pulse was 606.7 ps.
Half of the least sum over the pins is 602.95 ps, the best that a shift of the lag alone could give
at every pin.

Against release 1.3, r26's record gives the mux output at 609.7 ps high and 622.6 ps low (lag
-6.9 ps) and the tree adding -1.2 to +13.2 ps; r35 reads 612.6 and 619.6 ps (lag -4.0 ps) at the
mux output and +4.8 to +12.1 ps in the tree. Most of the 3.4 ps lost on the low pulse was lost
before the tree, in the mux's output stage or the ``clk_hi`` input. r26's database was not kept,
so which of those cells or wires changed between r26 and r30 was not found.

Cells tried in memory
---------------------

Each candidate was a change of cells in r35's routed database, timed with its extraction by the
same session as above. The mux output stage and the tree were tried alone and together; the rows
give the shortest pulses over the 6,992 clock pins.

.. list-table:: r35 with cells changed, ``func_hi`` at SS
   :header-rows: 1

   * - change
     - mux output lag (ps)
     - shortest high, low (ps)
   * - none (r35)
     - -4.0
     - 606.7, 595.3
   * - ``clk_hi`` inverter INVx3_SL, INVx4_SL, INVx6_SL, INVx11_SL
     - -4.4, -5.0, -5.7, -6.4
     - 607.2, 596.6; 606.6, 597.1; 605.4, 597.4; 603.2, 596.0
   * - NAND3x1_SL, NAND3x2_SL output
     - -2.5, -0.7
     - 609.2, 595.1; 611.0, 591.8
   * - mux gate ICGx2_R, ICGx1_SL
     - -5.5, -5.9
     - 603.9, 595.4; 603.3, 595.5
   * - ``port_buf_2`` BUFx6f_SL, BUFx4f_SL, BUFx12f_SL
     - -5.7, -5.9, -5.8
     - 604.9, 597.0; 604.6, 596.9; 604.2, 596.5
   * - every ``clk_mc`` tree buffer BUFx12f_SL, BUFx12_L
     - -4.0
     - 599.0, 600.5; 607.5, 590.6
   * - inverter INVx6_SL and ``port_buf_2`` BUFx6f_SL
     - -7.4
     - 603.7, 599.0
   * - the same, and BUFx12f_SL at both first levels (``clkbuf_0_net838``, ``clkbuf_0_net838_regs``)
     - -7.4
     - 601.6, 600.8
   * - the same, and BUFx12f_SL at ``clkbuf_0_net838_regs`` and ``delaybuf_0_``
     - -9.8
     - 601.5, 601.3

With the SDC's derates and uncertainties, the last two candidates kept every mode's worst setup
and hold slack at both corners as on r35 (``func_hi`` at SS +5.9 ps, hold +2.2 ps at FF), and at FF
and in ``func_lo`` every pulse stays above 611 ps.

First stage run
---------------

The first run of ``make pulse`` took the candidate with both first tree levels. Legalization moved
``clkbuf_0_net838`` four rows down, since its BUFx12f had no room in place, and the incremental
global route sent its output net ``clknet_0_net838`` along the south edge of the core: the sum
of its extracted resistances rose from 1,381.9 to 4,558.7 ohm, its loads' clock came 20.6 ps later,
and the ECO's check failed on hold (-17.6 ps at FF, -0.9 ps at SS, in every mode). Of the other
touched nets, ``clk_hi``, ``port_net_2``, ``net19068`` and ``clknet_0_net838_regs`` were compared and
kept their resistance within 2%; the other three were not read. The stage now stops before
the detailed route when a touched net's guides leave the box of its pins by more than 3 um; on the
first list it stops on ``clknet_0_net838`` (33.51 um). The list now takes ``delaybuf_0_``, one level
above ``clkbuf_0_net838``, which has room in place.

Pulse stage
-----------

``flow/eco_pulse.txt`` changes four cells: ``port_buf_2`` BUFx12_SL to BUFx6f_SL, the mux's
``clk_hi`` inverter INVx3_R to INVx6_SL, and ``clkbuf_0_net838_regs`` and ``delaybuf_0_`` BUFx12_SL to
BUFx12f_SL. Legalization left all four in place, eight nets lost their wires, and their guides lie
within 1.29 um of their pins' boxes. The detailed route on 14 threads ended clean after four passes
(128, 9, 5, 0 violations), and the stage took 1,625 s. Its check against the logic variant:

.. code-block:: text

   mode     corner setup before  setup after   TNS before    TNS after  hold before   hold after
   func_hi  slow            5.8          5.9          0.0          0.0         28.4         28.4
   func_hi  fast          280.6        280.6          0.0          0.0          2.2          2.2
   func_lo  slow           28.5         28.5          0.0          0.0         28.4         28.4
   func_lo  fast          280.6        280.6          0.0          0.0          2.2          2.2
   shift    slow          869.0        869.0          0.0          0.0         28.4         28.4
   shift    fast          917.0        917.0          0.0          0.0          2.2          2.2
   eco: PASS, no mode and corner lost setup or hold slack below its repair margin

The lag on the pulse variant, read as on r35:

.. list-table:: r36, ``func_hi`` at SS, nominal delays
   :header-rows: 1

   * - point
     - cell
     - lag after it (ps)
   * - ``port_buf_2`` output
     - BUFx6f_ASAP7_75t_SL
     - +1.1
   * - mux gate output
     - ICGx2_ASAP7_75t_SL
     - +1.3
   * - ``clk_hi`` inverter output
     - INVx6_ASAP7_75t_SL
     - +2.5
   * - mux output
     - NAND3x1_ASAP7_75t_R
     - -9.9
   * - ``clkbuf_0_net838_regs`` and ``delaybuf_0_`` (BUFx12f_ASAP7_75t_SL)
     - 
     - +0.9 each
   * - ``u_wrq.bank_select[44]``
     - 
     - +0.5
   * - ``u_rate_switch.timing[138]``
     - 
     - -3.1

The pulse check on the pulse variant (``make check-clock-pulse``, script unchanged since release
1.3):

.. code-block:: text

   clock_pulse_report: func_hi slow mux output u_clk_mux.u_or/Y high 606.0 low 624.4 ps (limit 600), fall -9.9 ps behind the rise, with OCV derates high 597.5 low 615.9 ps: pass
   clock_pulse_report: func_hi slow port clk_mc_out high 608.7 low 605.2 ps (limit 600), fall 0.8 ps behind the rise, with OCV derates high 581.5 low 578.1 ps: pass
   clock_pulse_report: func_hi slow 6992 clock pins, shortest high 601.5 ps at u_rate_switch.timing[138]$_DFFE_PP_/CLK, shortest low 601.3 ps at u_wrq.bank_select[44]$_DFFE_PP_/CLK (limit 600), with OCV derates high 574.4 low 572.1 ps: pass
   clock_pulse_report: func_hi slow tree distortion, fall behind rise from the mux output to the clock pins: 5.8 ps at u_wrq.bank_select[42]$_DFFE_PP_/CLK to 12.8 ps at u_wrq.row[160]$_DFFE_PP_/CLK
   clock_pulse_report: func_hi fast mux output u_clk_mux.u_or/Y high 616.7 low 623.3 ps (limit 600), fall -3.3 ps behind the rise, with OCV derates high 611.8 low 618.4 ps: pass
   clock_pulse_report: func_hi fast port clk_mc_out high 615.8 low 615.1 ps (limit 600), fall 0.5 ps behind the rise, with OCV derates high 599.4 low 598.7 ps: pass
   clock_pulse_report: func_hi fast 6992 clock pins, shortest high 612.5 ps at u_rate_switch.timing[27]$_DFFE_PP_/CLK, shortest low 611.9 ps at u_wrq.stamp[55]$_DFFE_PP_/CLK (limit 600), with OCV derates high 595.3 low 594.8 ps: pass
   clock_pulse_report: func_hi fast tree distortion, fall behind rise from the mux output to the clock pins: 2.1 ps at u_wrq.epoch[0]$_SDFF_PP0_/CLK to 4.5 ps at u_wrq.stamp[76]$_DFFE_PP_/CLK

``func_lo`` passes at both corners (1,225.4 ps low at SS). The margin is small: 66 clock pins are
under 602 ps low and 18 under 602 ps high. The pulses with the SDC's derates on opposite edges,
which the check prints and does not judge, are 572.1 ps low and 574.4 ps high.

Checks seen failing
-------------------

The stage's own checks were run once on bad inputs, outside the stage:
``flow/eco_pulse_edit.tcl`` stops on a line of two fields, on a listed cell that the database does
not hold (``port_buf_2`` listed as BUFx4f_ASAP7_75t_R), on an instance that does not exist
(``port_buf_9999``), and on a touched net whose guides leave its pins' box (the first list,
``clknet_0_net838``, 33.51 um against 3 um). ``flow/eco_pulse.tcl`` stops on a route cut off after
two passes (``DETAILED_ROUTE_END_ITERATION=1`` on 4 threads: "9 routing violations are left").

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the pulse variant, in the main checkout with the flow of
commit 7c64a9c and the synthesis stage's lock of the next commit:

.. code-block:: text

   SIGNOFF PASS yerres_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.005873 hold_slack_ns=0.00221 power_mw=57.291 wire_length_um=5.7722e+05

Setup is +5.9 ps in ``func_hi`` at SS (+197.0 ps at TT, +283.5 ps at FF), +35.9 ps in ``func_lo``
and +869.0 ps in ``shift``; hold is +2.2 ps at FF, +17.1 ps at TT and +28.4 ps at SS, on the same
pins as r35. ``equiv`` proves the pulse variant equal to the synthesis of the checkout's RTL. The
static IR drop is 2.83% on ``VDD`` and 2.64% on ``VSS``.

Every own check passes but ``check-outline`` (routed utilization 66.3% against 62%, as on r35).
``check-clock-pulse`` passes with the figures above. ``check-clock-tree`` reads the ``clk_mc`` skew
at 56.4 ps in ``func_hi`` and 55.5 ps in ``func_lo`` at SS (r35: 53.7 and 52.6 ps) and the insertion
at 303.1 and 311.6 ps (r35: 304.6 and 308.0 ps). ``check-command-window`` reads a hold margin of
53.3 ps at SS and 21.7 ps at FF (r35: 48.9 and 19.9 ps) and a setup margin of 472.9 ps at SS
(r35: 476.0 ps). ``check-cells`` counts 10,505 SLVT instances of 65,447 (16.1%).

The first ``make signoff`` stopped in the synthesis stage: the makes that it runs side by side
each took the layout's RTL out into ``build/flow/layout_rtl``, and one emptied the folder while
another read it (``tar: Cannot open``). That stage now runs under a lock, and the second run
completed.

``signoff run signoff/yerres_sched.toml --release`` on the same variant ended in ``SIGNOFF PASS``
with 29 checks passed, its record check among them (``runs/r36_release.txt``, 2026-12-25, 12:51 to
13:13 UTC).
