r34: fourth logic ECO of r30 to the RTL of commit 3cfa380
========================================================

r34 is r33 with the summary term reading ``aged`` through a buffer of its own at the flop and the
far next-state nets tapped with a BUFx8 (commit 12762c5). Every stage through the trim was kept
from r30 (run record r31 gives the RTL change).

The patch has 429 cells, 96 cells were replaced in place and two cells left unread were removed.
Legalization moved the new cells by at most 2.1 um, and 446 nets lost their wires. The sign-off
command's ``equiv`` and ``rtl`` checks on the placed patch pass (6 of 6 items each).

Routing and timing
------------------

The stage took 3,655 s on 14 threads. Its detailed route ended clean after 9 passes, with
577,218 um of wire:

.. code-block:: text

   6165 1449 1100 874 149 46 25 25 0

The slew misses are gone, but the stage's check still fails on setup in ``func_hi`` at SS:

.. code-block:: text

   mode     corner setup before  setup after   TNS before    TNS after  hold before   hold after
   func_hi  slow            6.2        -30.9          0.0       -259.4         28.1         28.4
   func_hi  fast          280.6        280.6          0.0          0.0          2.2          2.2
   func_lo  slow           28.6         28.5          0.0          0.0         28.1         28.4
   shift    slow          868.8        869.0          0.0          0.0         28.1         28.4
   worse: func_hi slow setup 6.2 -> -30.9

A short OpenSTA session outside the flow (not kept) listed the worst 3 paths, and a second one on
the same extraction (run record r35) counted 24 failing endpoints: 21 ``activate_waiting`` flops,
``u_rdq.high_ready[2]``, ``u_rdq.low_ready[2]`` and ``u_bank_timers.act_ok[15]``. The worst runs from
``u_rdq.valid[2]`` through the ageing compare to ``u_rdq.activate_waiting[18]``. The ``aged`` next
of that entry arrives at 1,392.3 ps, and the patch then adds 94 ps: 40.6 ps in the BUFx8 tap
(10.4 fF of wire), 50.6 ps in the AOI211, whose output reaches the flop over 5.4 fF with 90 ps of
slew, and 3.7 ps of wire. The ``QN`` net of ``valid[2]`` reads 17.2 fF (12.5 fF of wire on r30) and
takes 151.8 ps. The aged next-state path had 77 ps of slack on r30, so the new term costs about
30 ps more than that path leaves.

Not tried: an AOI211 kept at the flop with the legalizer told not to move it, a stronger two-stage
term for the entries whose ``aged`` logic stands far from ``activate_waiting``, and a timing repair
on the logic variant before its detailed route.
