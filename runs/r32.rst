r32: second logic ECO of r30 to the RTL of commit 3cfa380
========================================================

r32 is r31 with the patch written again (commit b6969bb), from r30's routed trim variant as before
(run record r31 gives the RTL change and why r31 failed). Every stage through the trim was kept.
r32 routed clean but failed the stage's timing check too, and run r33 replaced it.

The patch
---------

``flow/eco_logic_patch.py`` now changes the routed netlist where the old logic sat:

- ``activate_waiting``: the NOR2 that drove each flop's D pin becomes an AOI211 at its place, with
  the NOR2's two inputs and the D nets of the entry's ``linked`` and ``aged``. The old next state
  passes the same one gate as before. Where the driver of a D net stands more than 12 um from the
  NOR2, the net is read through a BUFx4 in SLVT beside that driver (59 of the 96 D nets).
- the aged-miss summary: in each entry, the OR3 at the root of the term (the one whose inputs are
  outside the term) is replaced at its place by an OR2 of ``activate_waiting`` and the ``aged``
  net that the OR3 read, and its buffers stay.
- every flop output that the patch reads newly, ``activate_waiting`` in each entry and the pick's
  ``issued_valid``, ``issued_op``, ``u_bank_timers.last_bank`` and opener flags, goes through a
  BUFx2 of its own that starts at the flop (89 taps).

Yosys mapped the rest of the pick's part. The patch has 336 cells, 96 cells were replaced in place
and one cell was left unread and removed. Legalization moved the new cells by at most 1.9 um,
and 530 nets lost their wires. The sign-off command's ``equiv`` and ``rtl`` checks on the placed
patch pass (6 of 6 items each, with ``scan_en`` and ``test_mode`` at 0).

Routing and timing
------------------

The stage took 3,371 s on 14 threads. Its detailed route redid the block's first pass and ended
clean after 9 passes, with 574,954 um of wire:

.. code-block:: text

   7674 1500 975 235 100 47 46 46 0

The stage's check failed on the extracted logic variant:

.. code-block:: text

   mode     corner setup before  setup after   TNS before    TNS after  hold before   hold after
   func_hi  slow            6.2       -153.7          0.0      -3558.4         28.1         27.4
   func_hi  fast          280.6        280.6          0.0          0.0          2.2          2.2
   func_lo  slow           28.6         28.6          0.0          0.0         28.1         27.4
   worse: func_hi slow setup 6.2 -> -153.7, func_hi slew violations 0 -> 48, ...

A short OpenSTA session outside the flow (not kept) read the worst path from ``u_rdq.valid[7]``
through the ageing compare to ``u_rdq.activate_waiting[4]``. The ``QN`` nets of ``valid[7]`` and
``valid[2]`` had lost the removed OR3 as a load, and the global router, which takes the wires of
every net whose pins change, routed them again with detours: ``valid[7]`` from 4.9 to 21.6 fF of
wire, 343 ps of slew at its flop. The new gates themselves read as planned on that path: the
BUFx4 tap of ``aged`` next 44 ps into 21.9 fF, the AOI211 61 ps. The third slew miss was a net of
the pick's part, where synthesis left one gate with 32 loads.

r33 therefore takes pins off their nets before the global router starts watching, so that a net
that only loses a pin keeps its wires, and brings the decoded precharge and the bank to the 16
banks through one buffer for every four.
