First whole sign-off
====================

Two whole runs of the sign-off command were made on the routed layout at 32
columns, with 8 cores; each took about 21 minutes.

The first, on the layout of the first route (commit 80f5280), ended
``SIGNOFF FAIL`` on three checks:

::

  FAIL  ir           0 of 2 items passed, 940 s
        fail drop/VDD: 14.136 % (at most 3), 99 mV at g_link[1].u_stub_ram.u_macro (19.83, 123.744)
        fail drop/VSS: 25.829 % (at most 3), 181 mV at g_link[0].u_stub_ram.u_macro (11.47, 123.36)
  FAIL  sdc          19 of 21 items passed, 1396 s
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
  ERROR record       0 of 1 items passed, 0 s

The scan ports carry the budgets of the links beside them in func, which no
limit named; the configuration now gives them those budgets. The record needs
a run with ``--record``. The second run, on the layout with the clone fix
(commit 6c4b110), was recorded in ``runs/signoff.csv`` and ended:

::

  PASS  slack        42 of 42 items passed, 464 s
  PASS  equiv        6 of 6 items passed, 532 s
  OPEN  ir           0 of 2 items passed, 1004 s
  PASS  drc          3 of 3 items passed, 1179 s
  PASS  mutants      2 of 2 items passed, 1287 s
  SIGNOFF OPEN htf_sector (not signed off): 27 passed; open: ir

==================  ==========  ==========
Figure              First       Recorded
==================  ==========  ==========
setup slack         +8.4 ps     +13.3 ps
hold slack          +3.3 ps     +4.6 ps
power               239.8 mW    240.2 mW
cell area           13,336 um2  13,330 um2
IR drop, VDD        14.1%       14.1%
IR drop, VSS        25.8%       25.8%
==================  ==========  ==========

The IR drop is the open item. The voltage map shows the drop spread over the
whole core (40 to 180 mV on VSS, lowest near the feed points and highest in
the north-west corner at the stub stores), not at one weak via: the mesh is
too weak for the power density of 7.6 W/mm2 at 240 mW. Power and drop rest on
the register files' stated 3 mW each, so they are estimates.

The mutant check left three survivors on its draw: bit 7 of bank 14's drop
counter, one inverted step sign in column 0 on link 3, and a clock gate
enable stuck at 1 in a transform. The first two now have directed cases in
the ``counters`` and ``events`` runs, each seen to fail on a copy of the RTL
with the mutant applied. The third changes only when the gate is open, which
no output shows.
