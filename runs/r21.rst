r21: clk_mc_out as a generated clock in shift
=============================================

r21 is r19 with one change, in the shift constraints: ``clk_mc_out`` is a generated clock of
``scan_clk`` at its port, as the functional modes define it, and is no longer one of the tester's
outputs (run record r19, section Forwarded clock in shift). The constraints are an input of scan
insertion and of every stage after it, so r21 is a database of its own. It was built in
``build/r21`` from a copy of r19's areas with the flow of the main branch after release 1.1
(``make grt AREA=r21``, then ``make final AREA=r21``). Synthesis was kept by content.

Stages
------

.. code-block:: text

   stage scan: done in 15 s
   stage floorplan: done in 47 s
   stage pdn: done in 14 s
   stage place: done in 406 s
   stage cts: done in 2564 s
   stage grt: done in 448 s
   grt: router's parasitics setup_wns_ps -34.5 setup_tns_ps -1050.6 hold_wns_ps -13.3

The placed database is byte for byte r19's. The tree database differs from r19's in 3,889 bytes
of the ODB file, but the DEF written from each is the same, and so are every instance's name,
master and location. The tree stage's hold repair ends as on r19 (2,006 hold buffers, the same
three pins under target after the chains), and global routing gives the same 724,961 um of wire
and the same reading on the router's parasitics. The shift view's hold probes do not count
``clk_mc_out``, since it is no register input, so the change moves no repair.

Detailed routing at 14 threads (``make final AREA=r21``) took 7,907 s and followed r19's
violation counts at every iteration to 0:

.. code-block:: text

   r19: 38339 11600 10917 1427 403 220 68 60 53 53 31 18 9 9 0
   r21: 38339 11600 10917 1427 403 220 68 60 53 53 31 18 9 9 0

The DEF written from r21's final database equals r19's line for line, cells and wires, and so
do the netlists (``6_final.v``). The flow's SPEF differs only in its date line and the GDS in the
time stamps of its structures. r21's routed layout is therefore release 1.1's, and its sign-off
differs from r19's only where the shift constraint differs.

The whole sign-off command then ran on r21's base variant (``signoff run
signoff/yerres_sched.toml -D area=r21 -D variant=base --out build/r21/signoff -j 6``, 1,553 s for
the longest group). It ended in ``SIGNOFF OPEN`` with 27 checks passed (lock included, which the
release clone could not run) and slack and electrical open. The slack check passes 49 of 54
items against release 1.1's 46: the three ``output_hold/shift`` items at ``clk_mc_out`` are gone,
and every other miss reads as on r19 (setup -69.1 ps in ``func_hi`` at SS, hold -6.0 ps at FF in
the functional modes and -16.0 ps in ``shift``, 17 slew pins). The record check passes 18 of 18
against release 1.1's figures, and the constraint checks pass (sdc 33 of 33, constrained 26 of
26, clocks 27 of 27, exceptions 3 of 3).

The ECO stage was started on r21 (``make eco AREA=r21``) and was still in its passes, which so far
follow r19's, when this record was written.

The sign-off timing of r19's eco variant with this shift constraint (run record ECO stage, Run on
r19) leaves every hold check met and ``func_hi`` setup at -53.6 ps with four slew pins. On that
variant the worst path runs through an ``OAI22x1`` at x 116.6 um that drives 23.5 fF to an
``OR4x2`` 31.5 um east (179 ps of slew). The net (``_12702_``) is on the ECO's list of touched
nets from its first setup pass on, so every later pass read it on the placement estimate.
