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

Detailed routing started at 14 threads (``make final AREA=r21``). Its first nine iterations
ended at the same violation counts as r19's, which went on to 0 after six more:

.. code-block:: text

   r19: 38339 11600 10917 1427 403 220 68 60 53 53 31 18 9 9 0
   r21: 38339 11600 10917 1427 403 220 68 60 53 (still routing when this record was written)

Not yet run on r21: the end of detailed routing, the final stage, sign-off and the ECO stage.
The sign-off timing of r19's eco variant with this shift constraint (run record ECO stage, Run on
r19) leaves every hold check met and ``func_hi`` setup at -53.6 ps with four slew pins. On that
variant the worst path runs through an ``OAI22x1`` at x 116.6 um that drives 23.5 fF to an
``OR4x2`` 31.5 um east (179 ps of slew). The net (``_12702_``) is on the ECO's list of touched
nets from its first setup pass on, so every later pass read it on the placement estimate.
