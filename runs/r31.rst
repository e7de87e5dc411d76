r31: first logic ECO of r30 to the RTL of commit 3cfa380
=======================================================

r31 is r30's routed trim variant (the RTL of commit 62d251c, the flow of commit 0246b9c) with a
logic ECO that brings its netlist to the RTL of commit 3cfa380. That RTL mends a hang at small RFM
thresholds: the aged-miss turns activated banks for entries that waited on a same-ID link, whose
rows the aged mark closed again at tRAS, and the activate that took a bank's count to ``RAA_MMT``
lost its row to the urgent RFM and passed the turn all the same. With ``RAA_IMT`` 38 and
``RAA_MMT`` 2 the bench's refresh run stops with no column command for 5 us and 112 requests
outstanding on 62d251c, and passes on 3cfa380. Every stage through the trim was kept from r30.
r31 routed clean but failed the stage's timing check, and run r32 replaced it (run record r32).

The change
----------

The RTL change touches three groups of flops, and no flop is added or removed. In both request
queues ``activate_waiting`` also clears for aged entries that wait on a link, and the aged-miss
summary per bank reads ``activate_waiting`` and ``aged`` of each entry instead of ``valid``,
``hit`` and ``aged``. In the pick, a precharge of a bank whose unlinked opener still waits sets
``opened_by_write`` back to the opener's queue. The synthesis of 3cfa380 (``make reference``) has
the same 7,923 registers, by name and type, as that of 62d251c, and the synthesis of 62d251c from
the tree that ``git archive`` writes is the same file, byte for byte, as r30's.

The patch
---------

``flow/eco_logic_patch.py`` (commit 5bccc43) read the routed netlist and wrote the patch as a small
Verilog module whose ports were routed nets and pins, and Yosys mapped it to 239 cells. For
``activate_waiting`` a NAND2 of the D nets of ``linked`` and ``aged`` and one SLVT AND2 with the old
next state fed the flop. For the summary, the nets of the summary cones that depend on ``valid``,
``hit`` and ``aged`` of one entry alone (an OR3 and its buffers in every entry) gave their 768 loads
to a new OR2 of the ``QN`` outputs of ``activate_waiting`` and ``aged``, and the 109 cells left
unread were removed. The pick's part read the ``QN`` outputs of ``issued_valid``, ``issued_op``,
``u_bank_timers.last_bank`` (which synthesis merged with ``issued_bank``) and the opener flags.

The sign-off command's ``equiv`` and ``rtl`` checks on the placed patch proved the netlist equal to
the synthesis of 3cfa380 and to its RTL (6 of 6 items each, with ``scan_en`` and ``test_mode`` at 0).
Legalization moved the new cells by at most 5.1 um, and 431 nets lost their wires.

Routing and timing
------------------

The detailed route on 6 threads redid the block's first pass and ended clean after 14 passes in
7,421 s for the whole stage, with 578,571 um of wire (r30: 565,985 um):

.. code-block:: text

   11192 2817 2141 669 259 178 96 84 63 56 9 6 6 0

The stage's check (``flow/eco_check.tcl``) on the extracted logic variant failed:

.. code-block:: text

   mode     corner setup before  setup after   TNS before    TNS after  hold before   hold after
   func_hi  slow            6.2       -238.6          0.0     -14326.0         28.1         27.8
   func_hi  fast          280.6        280.6          0.0          0.0          2.2          2.2
   worse: func_hi slow setup 6.2 -> -238.6, func_hi slew violations 0 -> 295, ...

A short OpenSTA session outside the flow (not kept) read the worst path from ``u_rdq.aged[11]``
to ``u_rdq.activate_waiting[23]``. The patch had tapped flop outputs on their own nets, so the
``QN`` net of ``aged[11]`` grew from 0.2 fF of wire to 20.0 fF (226 ps of slew), the buffer behind
it from 11.2 to 41.5 fF (388 ps), and the NAND2 of the new term took 105 ps on a 6.5 fF net far
from the flop. The new OR2 terms drove their 16 loads each without the old buffers, and those nets
are most of the 295 slew misses.

r32 therefore reads every flop output through a buffer of its own beside the flop, replaces the
drivers of the old terms in place so that their buffers stay, and folds the new term of
``activate_waiting`` into the NOR2 that already drives its D pin.
