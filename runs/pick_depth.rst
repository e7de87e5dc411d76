Pick depth: the issue decode taken out of the timer and refresh paths
======================================================================

r15 misses setup by 428.2 ps at SS in ``func_hi`` on extracted parasitics. Of its 1,160
failing endpoints, 852 start at ``u_refresh.ref_urgent`` and 102 at ``u_refresh.rfm_urgent``,
and they end in the bank timers, the refresh, both queues and the open-row clock gate enables.
The RTL was changed for this reason only, and every register keeps its next-state function.

Cause
-----

The urgency masks the column-ready and activate-ready bits, which select each queue's
candidates, then its oldest candidate per class through the age matrix and then the command
in the pick. After the pick, the command went through two more multiplexers (the direction of
the column command, then the command type) into ``issue_op`` and ``issue_bank``, and the bank
timers and the refresh decoded both of them again before any counter load or open bit saw the
command. Each queue compared every entry's link with the encoded index of the column winner,
which had passed the class multiplexer first. On the synthesized netlist with ideal clocks and
no wires, the worst path from ``ref_urgent`` had 25 levels and arrived at 864.5 ps:

.. code-block:: text

   logic_timing: ref_urgent             slack   332.0 ps  arrival   864.5 ps  25 levels  u_refresh.ref_urgent[0]$_SDFF_PP0_/QN -> u_refresh.g_bank[12].debt[1]$_SDFF_PP0_/D

The path from the same flop to the bank timers' ready bits spent 135 ps after ``issue_bank``
on the decode, its buffer and the loads:

.. code-block:: text

     10   27.4  718.3 ^ _59574_/Y (BUFx3_ASAP7_75t_SL)
                        issue_bank[3] (net)
      8   43.5  761.8 ^ _79121_/Y (AND4x2_ASAP7_75t_SL)
     10   28.0  789.8 ^ _79122_/Y (BUFx3_ASAP7_75t_SL)
      1   23.6  813.5 ^ _93693_/Y (AND3x1_ASAP7_75t_SL)
      1   23.7  837.2 ^ _93697_/Y (OA211x2_ASAP7_75t_SL)
      1   16.6  853.8 ^ _93698_/Y (BUFx2_ASAP7_75t_SL)
          0.0  853.8 ^ u_bank_timers.pre_ok[15]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L)

Fix
---

The pick gives the bank timers and the refresh the command as a bundle (``issue_select_t``)
with one flag and one bank vector per command type. The vectors of the column commands are
decoded from each queue's high-class and low-class winner banks and qualified by the issue and
class bits, those of the activates from the activate winners' banks, and those of the
precharges and refreshes are the class grants qualified by their selects. These are the same
functions as the decodes of ``issue_op`` and ``issue_bank``, because the selects are exclusive
and a selected grant is one-hot. ``issue_op``, ``issue_bank`` and ``issued_*`` stay for the
command register, the broadcast and the rate switch. In each queue, every link is compared
with the high-class and the low-class winner index, and the class bit selects the result
afterwards.

Proof and bench
---------------

``scripts/rtl_equiv.sh`` reads the RTL of fcdf330 and the new RTL with ``read_slang``,
flattens both with the kit cells and the payload macros as black boxes, and runs
``equiv_make``, ``equiv_struct``, ``equiv_simple -short``, ``equiv_simple`` and
``equiv_status -assert``. The equivalence points are the named signals that both versions
have, every register and every port among them, and each is proven on its cone back to the
paired registers and ports. The deliberate faults were made in copies of the final RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - points proven
     - result
   * - issue bundle and link compare (first commit)
     - 17,938 of 17,938
     - pass, 587 s
   * - class winner banks (second commit)
     - 17,938 of 17,938
     - pass, 496 s
   * - final, ``close_here`` in the bank timers an AND instead of an OR
     - 17,922 of 17,938
     - fail, the 16 ``close_here`` points unproven
   * - final, ``issue_select.refpb`` in the pick an OR instead of an AND
     - 17,922 of 17,938
     - fail, the 16 ``refpb_here`` points of the refresh unproven

All twelve testbench runs pass on both commits, as on fcdf330, with the same figures.

Figures
-------

Setup of clk_mc from ``scripts/logic_timing.tcl`` on each commit's ``make synth`` netlist,
with the worst arrival from ``ref_urgent`` or ``rfm_urgent`` into each unit:

.. list-table::
   :header-rows: 1

   * - figure
     - fcdf330
     - first commit
     - second commit
   * - worst slack of clk_mc (ps)
     - 196.2
     - 227.4
     - 260.8
   * - TNS (ps), failing endpoints
     - 0, 0
     - 0, 0
     - 0, 0
   * - endpoints under 500 ps of slack
     - 2,798
     - 2,614
     - 2,411
   * - urgency to the bank timers (ps)
     - 853.8
     - 816.0
     - 763.2
   * - urgency to the refresh (ps)
     - 864.5
     - 821.9
     - 771.6
   * - urgency to the read queue (ps)
     - 841.0
     - 823.9
     - 762.2
   * - urgency to the write queue (ps)
     - 810.9
     - 845.4
     - 772.3
   * - urgency to the open-row clock gate enables (ps)
     - 794.9
     - 710.9
     - 713.1
   * - worst from the urgency (ps, levels)
     - 864.5, 25
     - 845.4, 23
     - 772.3, 26
   * - worst from ``switch_close`` (ps)
     - 898.0
     - 891.2
     - 824.2
   * - worst from the read payload SRAM (ps)
     - 978.6
     - 952.0
     - 910.0
   * - cell area (um2)
     - 7,694
     - 7,714
     - 7,773

The worst path from the urgency is 92.2 ps shorter, and the bank timers, the refresh and both
queues now end within 10.1 ps of each other. Levels follow the delay poorly, because a cell of
four or five inputs and a buffer each count as one level. The clk_mc worst path runs from the
ingress FIFO SRAMs through the map stage's row compare to the queues' ready bits, which no
change touched, and it moved from 1,000.2 to 936.3 ps only because ABC maps the shared end of
that cone differently. In the first commit the write queue's ready bits got 34.5 ps slower
although the link compare ahead of them lost its multiplexer. A single path can thus move by
30 to 60 ps with the mapping alone, so only the shift of every unit from the urgency is taken
as the gain.

Not checked
-----------

No placement, tree or routing ran on the new RTL, so the setup at sign-off is not known. The
table has no wire delay, and ``ref_urgent`` drives loads in both queues across the block, so
the wires will keep their share of the miss. The sign-off command's bench, coverage and mutant
checks later passed on the new RTL in a CI run at commit 33f5943 (19, 3 and 2 items), and the
gate-level simulation has not run on it. Placement and the tree are in r17 and r18.
