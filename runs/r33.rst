r33: third logic ECO of r30 to the RTL of commit 3cfa380
=======================================================

r33 is r32 with two changes to the patch stage (run record r32): pins leave their nets before the
global router starts watching, so that a net that only loses a pin keeps its wires with a stub
where the pin was, and the pick's decoded precharge and bank reach the 16 banks through one buffer
for every four. Every stage through the trim was kept from r30 (run record r31 gives the RTL
change).

The patch has 381 cells (336 as in r32 and 24 buffers for the pick's spread, the rest from
synthesis), 96 cells were replaced in place and one cell left unread was removed. Legalization
moved the new cells by at most 1.8 um, and 445 nets lost their wires (r32: 530). The sign-off
command's ``equiv`` and ``rtl`` checks on the placed patch pass (6 of 6 items each).

Routing and timing
------------------

The stage took 4,258 s on 14 threads. Its detailed route ended clean after 14 passes, with
576,670 um of wire:

.. code-block:: text

   7130 1559 1163 197 79 67 42 40 35 35 19 19 6 0

The stage's check failed again, by less:

.. code-block:: text

   mode     corner setup before  setup after   TNS before    TNS after  hold before   hold after
   func_hi  slow            6.2       -100.2          0.0      -1089.7         28.1         28.4
   func_hi  fast          280.6        280.6          0.0          0.0          2.2          2.2
   func_lo  slow           28.6         28.5          0.0          0.0         28.1         28.4
   worse: func_hi slow setup 6.2 -> -100.2, func_hi slew violations 0 -> 20, ...

A short OpenSTA session outside the flow (not kept) read the worst path from ``u_rdq.aged[22]``
through the ageing compare to ``u_rdq.activate_waiting[17]``. The valid outputs no longer moved,
but the buffered ``aged`` net that the old term read, and that the new OR2 reads in its place,
gained a pin, so the global router routed it again: 49.0 fF and 326 ps of slew behind
``place17967``. That net and one like it are 2 of the 3 slew misses, and the third is a net of the
pick's part. The ``aged`` next of that entry stands 57 um from its flop, and behind the BUFx4 tap
(35 ps into 24.7 fF, 72 ps of slew) the AOI211 took 102 ps.

The next patch (commit of this record) reads ``aged`` for the summary through a tap of its own at
the flop, so that the shared net only loses a pin, and taps far next-state nets with a BUFx8.
