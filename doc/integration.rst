Integration notes
=================

Yerres-SCHED is delivered as one hard block per LPDDR5 channel, four to an SoC. The block is 176.418 x 90.450 um, has its signal pins on all four edges and its supply pins on M7 straps, and leaves M8 and M9 to the SoC over its whole outline. This document gives what chip integration needs beyond the interface document. Every figure names the run that made it. Release 1.3 is run r26 (commit e562750), the trim variant of the ECO's routed variant of a base variant whose layout equals r19's. It is not signed off, because two own checks fail on it (Known limits and open items). Its views were built in its release run, and the command bus window below was measured on it. The other figures are those of run r19, the routed base variant of release 1.1 (commit e486801), and were not measured again on r25 or r26: pins, supply straps and the base layout are the same, while the ECO's 408 buffers, its resized cells and the trim's 13 swapped cells change timing arcs by a few ps. Figures of r18 (release 1.0) are given where they compare.

Pins
----

The pins are placed by ``flow/yerres_sched.pins``. Within a group, bus bits run from bit 0 upward, west to east on the north and south edges and south to north on the west and east edges. The view ``yerres_sched_pins.txt`` gives every pin with its layer and centre. Positions below are pin centres in um from the die's west edge (north and south) or south edge (west and east), run r19. Every one of the 936 signal pins has the same layer and centre in the routed DEF of r19 as in that of r18 (release 1.0), and ``yerres_sched_pins.txt`` of r19 agrees with its DEF (run record Integration figures of r19).

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - layer, pitch
     - position
   * - north (271)
     - ``fab_rd_*``
     - M5, 0.192 um
     - 25.7 to 34.8
   * -
     - ``fab_wr_*``
     -
     - 59.1 to 68.2
   * -
     - ``rst_cfg_n``, ``cfg_*``
     -
     - 76.0 to 90.4
   * -
     - ``clk_fab``, ``rst_fab_n``, ``clk_cfg``
     -
     - 91.8, 92.0, 96.2
   * -
     - ``fab_iss_*``
     -
     - 106.0 to 115.0
   * -
     - ``fab_cpl_*``
     -
     - 139.4 to 148.4
   * - south (101)
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5, 0.192 um
     - 17.7 to 24.2
   * -
     - ``clk_hi``, ``clk_lo``, ``rst_mc_n``, ``clk_mc_out``
     -
     - 84.7 to 85.3
   * -
     - ``cmd_valid``, ``cmd_data``, ``tag_*``
     -
     - 102.3 to 114.1
   * - west (282)
     - ``pt_in_data``, ``pt_in_side``, ``pt_in_valid``, ``pt_in_credit``
     - M4, 0.144 um
     - 47.1 to 87.6
   * - east (282)
     - ``pt_out_data``, ``pt_out_side``, ``pt_out_valid``, ``pt_out_credit``
     - M4, 0.144 um
     - 47.1 to 87.6

Each pass-through bit enters on the west edge at the same height as it leaves on the east edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin edge
     - use
   * - ``clk_hi``
     - 1.25 ns
     - south
     - controller clock in ``func_hi``, from a memory PLL
   * - ``clk_lo``
     - 2.5 ns
     - south
     - controller clock in ``func_lo``, from the other memory PLL
   * - ``clk_fab``
     - 1.0 ns
     - north
     - fabric ports and pass-through
   * - ``clk_cfg``
     - 5.0 ns
     - north
     - register port
   * - ``scan_clk``
     - 10 ns
     - south
     - scan shift
   * - ``clk_mc_out``
     - as ``clk_mc``
     - south
     - output, the sequencer's capture clock for ``cmd_`` and ``tag_``

All input clocks are asynchronous to each other. ``clk_hi`` and ``clk_lo`` must both run during power-on and during a rate switch, from the ``MODE.TARGET`` write until ``STATUS`` shows the switch done. ``clk_hi`` must run while ``rst_mc_n`` and ``rst_cfg_n`` are asserted together, because ``MODE.CURRENT`` then returns to 0 (``func_hi``). At any other time the PLL that is not selected may stop. ``scan_clk``, ``scan_en`` and ``test_mode`` are held low in functional operation, and ``test_mode`` must not change while any functional clock runs.

``clk_mc`` is the output of the block's glitch-free mux. ``clk_mc_out`` is ``clk_mc`` taken from the mux output and brought out on the south edge beside the command bus. ``cmd_`` and ``tag_`` change on the rising edge of ``clk_mc``, and the DFI sequencer must capture them with ``clk_mc_out``. A sequencer that selected ``clk_hi`` or ``clk_lo`` with its own mux could sample a 2.5 ns command twice, or miss a 1.25 ns one, in the cycles around a switch. At the top, ``clk_mc_out`` is defined as a combinational generated clock on the block's pin, with the selected PLL clock as its source, and the sequencer's capture is timed against it.

On r19's routed design at SS in ``func_hi``, the rising edge at ``clk_mc_out`` follows the edge at the ``clk_hi`` pin by 268.0 ps, and ``cmd_data[47]`` changes 390.4 to 417.8 ps after the edge at the ``clk_hi`` pin, so 122.4 to 149.8 ps after ``clk_mc_out``, both without port drivers or derates (``yerres_sched_model_arcs.csv``).

Command bus data window
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer captures ``cmd_`` and ``tag_`` on the rising edge of ``clk_mc_out``. Data launched at a rising edge of ``clk_mc`` stays stable until the same edge of ``clk_mc_out`` has passed at the pins, and settles 40% of the period before the next one (500 ps in ``func_hi``, 1,000 ps in ``func_lo``). The margins below are measured at the pins against the ``clk_mc_out`` rise at its own pin, with the constraints' derates and uncertainties, on r26's routed trim variant by ``make check-command-window`` in the own checks of release 1.3, as on r25's eco variant and on r19's base variant within 0.2 ps (run record Clock pulses and the command window). Fourteen ``cmd_data`` bits (13 to 1 and 42) are tied to 0 and never change.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - data change after the ``clk_mc_out`` rise (ps)
     - setup margin beyond the budget (ps)
     - hold margin (ps)
   * - ``func_hi``, SS
     - 93.4 to 197.2
     - 515.3
     - 83.4
   * - ``func_hi``, FF
     - 51.9 to 107.7
     - 604.8
     - 41.9
   * - ``func_lo``, SS
     - 93.4 to 197.2
     - 1,227.8
     - 83.4
   * - ``func_lo``, FF
     - 51.9 to 107.7
     - 1,317.3
     - 41.9

The sequencer's own wire delay and hold requirement come out of the hold margin, of which 41.9 ps at FF (``cmd_valid``) is the least. On r18 the least was 18.8 ps (``tag_len[2]``). Of the 23.1 ps gained, 10.9 ps is the path from the mux output to the ``clk_mc_out`` pin, which rises 99.3 to 114.7 ps after the mux output at FF on r19 against 109.8 to 125.6 ps on r18, and 12.2 ps is a later earliest change at the ports, counted from the mux output.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output budget
   * - ``fab_*``
     - ``clk_fab``
     - 450 ps
   * - ``cfg_*``
     - ``clk_cfg``
     - 2.5 ns
   * - ``cmd_*``, ``tag_*``
     - ``clk_mc``
     - 500 ps (``func_hi``), 1,000 ps (``func_lo``), output only
   * - ``pt_*``
     - ``clk_fab``
     - 350 ps
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 3.0 ns, shift only

A budget counts from the mean arrival of its clock at the block's registers, which the views' constraints give as a reference pin (Constraints, below). At SS on r19 the means are 211.6 ps (``clk_fab``), 159.4 ps (``clk_cfg``), 280.8 ps (``clk_mc`` in ``func_hi``), 285.3 ps (``clk_mc`` in ``func_lo``) and 230.8 ps (``scan_clk``) after the clock pin. Every input is modelled as driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.

Resets
------

``rst_fab_n`` is the fabric domain's reset and must be shared with the GPU and the system cache on either side of the pass-through, whose credit counters restart with it. Beats and credits are taken from the third ``clk_fab`` edge after ``rst_fab_n`` rises. The GPU and the system cache must send none before that edge, because a beat or credit sent earlier is lost. ``rst_mc_n`` and ``rst_cfg_n`` may be driven alone. Each reset is asynchronous and active low, and must be held low for at least four cycles of the slowest clock that it resets, with that clock running. Assertion and release take effect on clock edges inside the block. At power-on all three are held low together for at least 80 ns, with ``clk_hi``, ``clk_lo``, ``clk_fab`` and ``clk_cfg`` running.

Test mode leaves chain data in every functional flop. After ``test_mode`` returns to 0, the block needs a power-on reset, all three reset pins low together, and its outputs mean nothing until that reset. The reset and clock-mux synchronizers are on no chain.

Power
-----

The block's supply pins are its M7 straps, which run north to south over the core from y = 2.151 to 88.299 um, 0.544 um wide, 16 for ``VDD`` and 16 for ``VSS``, a ``VDD`` and ``VSS`` pair every 10.8 um (r19 abstract). The SoC grid connects there. Its M8 straps are expected to run east to west across the block every 21.6 um, the first 5.4 um above the core's lower edge (die y = 7.56, 29.16, 50.76 and 72.36 um), and to join every M7 strap of their net where they cross, which gives 64 crossings for each net. The IR-drop analysis feeds the grid at exactly those crossings (``signoff/supply_sources.toml``, written by ``scripts/supply_sources.tcl`` from the floorplan). A coarser SoC grid raises the drop inside the block.

Inside the block, the grid has M1 and M2 rails, M5 and M6 straps, M5 straps over the SRAMs, which bring their supply on M4, and the M7 straps. Signals are routed on M2 to M7. The abstract obstructs M1 to M7 over the whole outline, so the SoC routes and straps over the block on M8 and M9 only.

Static IR drop adds up the hierarchy: the drop of the SoC grid to the crossings adds to the drop inside the block. The specification limits the block's drop, fed ideally at the crossings, to 3% per rail. The sign-off command on r19 gives the following, static at 0.7 V, with the workload's power of 57.3 mW at TT in ``func_hi`` and 1.5 mW for each ``fakeregfile_32x46`` and 2.5 mW for each ``fakeregfile_64x64``:

.. list-table::
   :header-rows: 1

   * - rail
     - drop inside the block
     - worst point
     - left below 3% for the SoC grid
   * - ``VDD``
     - 19.2 mV, 2.75%
     - the west read FIFO's SRAM (``u_fifo_rd.u_sram.u_macro``)
     - 1.8 mV, 0.25%
   * - ``VSS``
     - 16.1 mV, 2.29%
     - the same SRAM
     - 4.9 mV, 0.71%

The last column holds only if the SoC holds the total drop at the block's cells to the same 3%. The specification does not divide a chip-level limit between the SoC grid and the block, so the SoC grid's share is an open item. The block draws about 82 mA from each rail at that power, about 1.3 mA for each crossing on average. The SRAM powers are the specification's estimates.

Hand-off views
--------------

``make views`` writes the views of the routed database that ``make signoff`` judges to ``build/views``, and ``make signoff`` runs it as the own check ``check-views``. The command stops with an error if any input is missing or any view is missing or empty. Another database can be given with ``VIEWS_DB``, ``VIEWS_GDS``, ``VIEWS_SPEF``, ``VIEWS_DIR``, ``VIEWS_WORK`` and ``VIEWS_NAME`` (the run's name, written into the constraints). The views of a release are built in the flow's build area without ``VIEWS_NAME``, so the constraints and manifest of release 1.0 (r18) and release 1.1 (r19) name the run ``flow``, after that area. The views of r19 built from its own build area name it ``r19`` and differ from release 1.1's only in that name (same database checksum, same model arcs).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - left out
   * - ``yerres_sched.gds``
     - layout as streamed by the flow
     - the layout of the six SRAM macros, which the kit does not have. Their instances are empty cells that must be replaced by the SRAM layouts
   * - ``yerres_sched.lef``
     - abstract with the outline, the signal pins on the edges and ``VDD`` and ``VSS`` on the M7 straps, with M1 to M7 and the threshold-voltage layers obstructed over the whole outline
     - antenna figures
   * - ``yerres_sched.v``
     - flat netlist for timing, every instance but the taps, fill and decaps, tie cells included
     - supply ports
   * - ``yerres_sched_logic.v``
     - flat netlist for simulation and equivalence, without taps, fill, decaps and tie cells. The 367 nets of the tie cells are written as constants
     - supply ports, tie cells
   * - ``yerres_sched_physical.v``
     - every instance of the layout, taps, fill, decaps and tie cells included, with ``VDD`` and ``VSS``
     -
   * - ``yerres_sched_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - OpenRCX extraction of the routed block, the same file under the three corner names
     - supply nets
   * - ``constraints/func_hi.sdc``, ``func_lo.sdc``, ``shift.sdc``
     - constraints of the three modes that stand alone, budgets resolved on the layout
     -
   * - ``yerres_sched_func_hi_SS.lib``, ``_func_hi_FF.lib``, ``_func_lo_SS.lib``, ``_func_lo_FF.lib``
     - timing models of the two functional modes at SS and FF
     - see Timing models
   * - ``yerres_sched_model_arcs.csv``
     - a sample of the models' arcs against the block's own timing
     -
   * - ``yerres_sched_pins.txt``
     - every signal pin by edge, in order, with layer and centre
     - supply pins
   * - ``manifest.txt``
     - commit of the build, a note if the checkout differed from it, the run's name, the SHA-256 of the database and of every view, and the result of the parasitics comparison
     -

The SPEF names the tie cells' pins. With ``yerres_sched_logic.v``, OpenSTA reads it with 1,101 warnings on those nets, and with ``yerres_sched.v`` with none (r19, run record Integration figures of r19).

Parasitics
~~~~~~~~~~

The flow writes one SPEF, ``6_final.spef``, in its final stage, and the sign-off command writes ``SS.spef``, ``TT.spef`` and ``FF.spef`` into the ``parasitics`` folder of its output. All of them are extracted by OpenRCX with the kit's one rule set, which has no corner variation, so the three corners are the same extraction. The views take the flow's file, because ``make final`` rebuilds it from the routed database and the stage is kept by content, while the sign-off command empties its output folder on every run. ``make views`` checks that each of sign-off's three files equals the flow's SPEF but for its date line, and fails if one is missing or differs. ``VIEWS_SIGNOFF_SPEF=none`` leaves that comparison out, and the manifest says so. On r19 the three were equal.

Constraints
~~~~~~~~~~~

The views' constraints are generated by ``flow/views_sdc.tcl`` from the committed modes, which source the sign-off tool's SDC library. The generator reads each mode at SS on the routed database with its SPEF, as sign-off reads it, and writes every constraint as it was evaluated: object queries as written where they take plain patterns and by name otherwise, the clock mux's case analysis on its gate pin, and the port budgets with the clock and the reference pin that the library chose. Each file names its generator and run in its first line, keeps the mode's comments, and needs neither the library nor any path of this machine.

A budget is written as ``set_input_delay -clock CLOCK -reference_pin PIN`` with the budget as its value. The library picks, after the tree, the register clock pin whose clock arrival lies nearest the mean arrival over all registers of that clock. The comment above each budget gives the mean and the pin's arrival at SS, where the pin is chosen. At FF, where sign-off picks the pin again, the chosen pin lies 0.9 ps before the FF mean for ``clk_fab``, 0.3 ps before it for ``clk_cfg`` and 4.1 ps before it for ``clk_mc`` in both modes on r19.

``flow/views_sdc_check.tcl`` checks each file in OpenSTA alone, on ``yerres_sched.v`` and, for ``func_hi``, on ``yerres_sched_logic.v``. It fails on any command that is not plain SDC, on a Tcl variable, a ``source`` or a file path, on any warning while the netlist and the file are read, on any difference between the constraints that OpenSTA then holds (``write_sdc``) and those it holds with the committed mode on the routed database, and on any port without a clock, case analysis, bound or input and output delay. The ports that a mode leaves unconstrained on purpose are exempt by name: the scan ports in ``func_hi`` and ``func_lo``, and ``clk_fab`` and ``clk_cfg`` in ``shift``. ``make views-sdc-bad`` runs the check on four bad inputs (the committed ``func_hi``, the views' ``func_hi`` without the command-bus budget, the same with a reference mode that lacks it too, and a reference pin that is not in the netlist) and passes only if it fails on all four.

Timing models
~~~~~~~~~~~~~

``flow/views_model.tcl`` writes each model with OpenSTA's ``write_timing_model``, one corner per session, because with both corners loaded the fast model would take the slow corner's clock-to-output and hide hold misses at the top. The SS models use the kit's SS libraries and the FF models its FF libraries. The SRAMs have a typical view only, which both corners use.

Each model is written from the mode's views constraints without ``set_driving_cell``, because the writer adds the driving cell's delay to every arc, those of the clock ports included, and without the port delays, which the writer sets aside anyway. It differs from the block as the sign-off command times it in the following ways:

- The arcs carry no on-chip variation, neither the 5% of the block nor the 10% of the SRAMs, because the writer sets derates aside. Setup and hold arcs are timing checks, to which the top's cell-delay derates do not apply.
- Each output has one clock-to-output arc, the latest. The top's hold check on an output therefore reads the latest change, not the earliest.
- The writer adds the top's load to an output at the port's driver, without the wire between them.
- ``clk_mc`` and ``clk_mc_out`` are removed before the model is written, because the writer relates arcs only to clocks on ports. The mode's mux input then reaches the controller registers through the mux, so the arcs of ``cmd_``, ``tag_`` and ``clk_mc_out`` are related to ``clk_hi`` in the ``func_hi`` models and to ``clk_lo`` in the ``func_lo`` models.
- ``test_mode``, ``scan_en`` and ``scan_clk`` are held at 0, so ``scan_in`` and ``scan_out`` have no arcs. No model is written for ``shift``, which the top times with the netlist, the SPEF and ``shift.sdc``.

The same session times a sample of 20 ports from each port's clock pin on the routed design with the same SPEF: setup and hold as the model defines them (the data's delay to the register against the clock's, with the register's own margin), and the latest and earliest clock-to-output at 4 fF. It does so first as the model was written and then with the mode's derates and port drivers. As written, every setup and hold arc equals the block's figure within 0.1 ps, and the clock-to-output arcs are 1.8 to 11.0 ps later but at ``fab_rd_ready``, where they are 0.5 ps earlier at SS and 0.3 ps at FF. The table gives the model's value less the block's as timed by sign-off, in ps, on r19. A negative figure is a requirement that the model understates or an output that it makes earlier than the block. The ``clk_mc_out`` row is the clock's rising edge at the pin.

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - ``func_hi`` SS
     - ``func_hi`` FF
     - ``func_lo`` SS
     - ``func_lo`` FF
   * - ``fab_rd_addr[33]``
     - setup
     - -19.3
     - -10.4
     - -19.3
     - -10.4
   * -
     - hold
     - -17.5
     - -10.0
     - -17.5
     - -10.0
   * - ``fab_iss_ready``
     - setup
     - -37.9
     - -18.8
     - -37.9
     - -18.8
   * -
     - hold
     - -7.2
     - -5.8
     - -7.2
     - -5.8
   * - ``fab_rd_ready``
     - latest output
     - -35.8
     - -18.8
     - -35.8
     - -18.8
   * -
     - earliest output
     - 246.0
     - 123.8
     - 246.0
     - 123.8
   * - ``fab_iss_record[45]``
     - latest output
     - -14.3
     - -8.3
     - -14.3
     - -8.3
   * -
     - earliest output
     - 43.6
     - 19.9
     - 43.6
     - 19.9
   * - ``pt_in_data[0]``
     - setup
     - -23.2
     - -12.4
     - -23.2
     - -12.4
   * -
     - hold
     - -18.6
     - -10.8
     - -18.6
     - -10.8
   * - ``pt_out_data[255]``
     - latest output
     - -14.7
     - -8.7
     - -14.7
     - -8.7
   * -
     - earliest output
     - 39.0
     - 19.8
     - 39.0
     - 19.8
   * - ``cfg_wdata[31]``
     - setup
     - -14.9
     - -8.2
     - -14.9
     - -8.2
   * -
     - hold
     - -14.7
     - -8.3
     - -14.7
     - -8.3
   * - ``cfg_rdata[0]``
     - latest output
     - -22.8
     - -11.9
     - -22.8
     - -11.9
   * -
     - earliest output
     - 42.9
     - 16.2
     - 42.9
     - 16.2
   * - ``cmd_data[47]``
     - latest output
     - -17.2
     - -10.4
     - -17.6
     - -10.6
   * -
     - earliest output
     - 52.1
     - 26.1
     - 51.0
     - 25.4
   * - ``clk_mc_out``
     - latest output
     - -10.2
     - -6.3
     - -10.7
     - -6.5
   * -
     - earliest output
     - 34.6
     - 18.9
     - 33.5
     - 18.2

Most of the setup and latest-output differences are the port drivers and the derates. The top puts its own drivers and its cell derates on the model's delay arcs, which recovers part of them, but not on its setup and hold arcs. The earliest-output rows show by how much the model's single clock-to-output is late for a hold check at the top, up to 246.0 ps on ``fab_rd_ready``. Until the models carry derates and an earliest clock-to-output, the top must add margin at the block's pins, no less than these differences on the sampled ports, or time the block flat with ``yerres_sched.v``, the SPEF and the views' constraints.

Known limits and open items
---------------------------

- r26 (release 1.3) is not signed off. In its release run the machine's ``signoff`` command ended in ``SIGNOFF PASS`` on the trim variant, with ``func_hi`` at SS +5.6 ps and the least hold +5.2 ps (the output hold of ``cfg_rdata[12]`` in ``shift`` at FF), but ``make signoff`` exited with an error because two own checks fail. The floorplan and outline check fails on the routed utilization (66.3% against its 62%) and on the logic on the pins of ``u_fifo_iss.u_sram.u_macro``, which centres behind the macro's pin edge at x 123.6 um. The clock pulse check fails at the ``clk_mc`` clock pins in ``func_hi`` at SS, with 596.5 ps high and 598.7 ps low against 600 ps. The pulse passes at the mux output and at ``clk_mc_out``. The block counts as signed off only when one ``make signoff`` gives ``SIGNOFF PASS`` and every own check passes, and ``signoff run signoff/yerres_sched.toml --release`` has never run. The setup margin is thin. r25 (release 1.2) ended in ``SIGNOFF OPEN`` on one pin over the slew limit, and r19 (release 1.1) missed setup by 69.1 ps and hold by 16.0 ps.
- The hold margin of ``cmd_`` and ``tag_`` at ``clk_mc_out`` is 41.9 ps at FF on r19 (Command bus data window). The sequencer's own wire delay and hold requirement come out of it, and the interface document gives no figure for either.
- The models carry no on-chip variation and no earliest clock-to-output, and they lump the top's load at the port driver. The differences are in the table above, for a sample of 20 ports, and are not known for the other ports. Even as written, the latest clock-to-output of ``fab_rd_ready`` is 0.5 ps earlier than the block's at SS on r19, which makes the top's setup check on that port optimistic (on r18, ``pt_in_credit`` by 29.1 ps).
- The SRAM views are typical-only, so timing and power that rest on them are estimates, and the SRAM instances are empty in the GDS.
- The specification does not divide the chip's static IR-drop limit between the SoC grid and the block. r19 uses 2.75% of the block's 3% on ``VDD``.
- The reference pins of the views' constraints are chosen at SS. At FF they lie up to 4.1 ps from the mean that sign-off uses (r19).
- ``shift`` leaves ``clk_fab`` and ``clk_cfg`` without a constraint, where it holds ``clk_hi`` and ``clk_lo`` at 0. The constraint check exempts them by name. Read in OpenSTA on the netlist, ``shift.sdc`` leaves 14,928 endpoints unconstrained on r19, the command bus among them (run record Integration figures of r19). OpenSTA passes no rising edge of ``scan_clk`` through the clock mux's scan gate, whose enable ``test_mode`` holds at 1, so the ``clk_mc`` registers launch nothing in shift there. The sign-off command times them by its own means.
- The abstract carries no antenna figures, so nets that the SoC routes to the block's pins are not checked for antennas against the gates inside.
- The logic netlist writes the tie cells' nets as constants, and the SPEF does not match it (Hand-off views).
