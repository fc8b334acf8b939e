Release 1.5
===========

Release 1.5 takes the AXI side into reset one ``axi_clk`` edge sooner. In
release 1.4 every register of the AXI side took its reset from the second
clocked stage of ``htf_reset_sync``, so the slave entered reset at the third
rising ``axi_clk`` edge after ``axi_rst_n`` fell. The interface allows a
reset of 2 ``axi_clk`` cycles (2836 ps), which has ended before that edge,
so a response that the master held was still offered with ``s_axi_rvalid``
or ``s_axi_bvalid`` high in the master's first cycle after the reset. AXI
asks for both valids low during reset.

Cause and fix
-------------

The RTL patch (``eco/axi_reset_entry.patch``, after release 1.4's three)
gives ``htf_reset_sync`` a parameter ``CLOCKED_STAGES``, 1 for the AXI
synchronizer, whose output is then ``stage3_n`` OR ``test_mode``. The AXI
side takes its reset values at the second edge after the fall, its readies
are masked from the first, and it leaves reset at the third edge after the
rise. Every register of the AXI side still changes at one edge. The core
synchronizer keeps both clocked stages.

``stage3_n`` samples the asynchronous fall of the cleared stage. Its settling
time is its setup slack at SS on the paths out of it (``make
axi-reset-settle``, which reads the flow's extraction)::

  stage axi_reset_entry
  u_axi_reset_sync.stage3_n$_DFF_P_    any endpoint settle   372.4 ps at s_axi_arready
  u_axi_reset_sync.stage3_n$_DFF_P_    register     settle   532.2 ps at u_axi_slave.s_axi_bresp[1]$_SDFFE_PP0P_/D
  u_core_reset_sync.stage3_n$_DFF_P_   any endpoint settle   328.2 ps at u_core_status.sampled_n$_DFF_P_/D

The core status register has sampled the core's first clocked stage with
328.2 ps since release 1.4, so the AXI stage has more time than a sample
that the design already takes. No mean time between failures was computed,
since the kit gives no settling constant for its flops.

The change
----------

``eco/axi_reset_entry.tcl`` (``make axi-reset-layout``) runs on release
1.4's final database at 8 layout threads. It moves the two reset loads of
the AXI ``stage4_n`` to ``stage3_n``. Both are AND gates with ``test_mode``
inverted, one from synthesis, which drives the reset tree of the AXI side,
and one that release 1.1's change added for ``LINK_ENABLE``. The stage feeds the hold buffer ahead of ``stage3_n``
from the scan link that entered ``stage4_n``, and removes ``stage4_n`` and
the inverter before it. The ``axi_clk`` chain is 155 flops long, one fewer.

=====================================  ============  ===========
Figure (the change's stage)            Release 1.4   Release 1.5
=====================================  ============  ===========
setup, SS, whole design (ps)           +12.2         +12.2
hold, FF, whole design (ps)            +4.8          +4.8
setup, SS, endpoints it can move (ps)  +14.8         +14.7
hold, FF, endpoints it can move (ps)   +11.8         +11.8
cells added / removed                                0 / 2
cells moved / resized                                0 / 0
nets rerouted                                        4
router violations                                    0
wire (um)                              659,030       659,028
=====================================  ============  ===========

The 155 endpoints that the change can move are the loads of ``stage3_n``
and of the scan link (``make axi-reset-paths``). The figures use the flow's
own extraction.

Testbench
---------

The bench, the model and the four-state test follow the new timing, and the
``axi_reset`` run starts with responses held through 80 resets of exactly
2836 ps at ten phases of the fall (Verification plan, Release 1.5). On the
RTL of release 1.4 that test fails every reset, in both simulators::

  ERROR cycle 39: held response kept through a minimum AXI reset: rvalid not low at axi_clk edge 3 after axi_rst_n fell, 1 after it rose (write 0 and read 1 axi_clk edges before a fall 1 ps after an edge)
  NOTE cycle 1941: held responses: 80 minimum AXI resets at 10 phases, 80 with a valid high from the third edge after the fall
  BENCH FAIL (551 errors)

and on release 1.5 it passes with none (``0 with a valid high from the
third edge after the fall``).

Sign-off
--------

A first run of sign-off's layout checks on the change (``--only`` with every
check but the function checks, equiv, rtl, power, ir, goals and faults, at 6
jobs) passed 18, frozen, lvs, drc, slack and routing among them. Equiv alone
(``--only equiv``) left 48 bits of the banks' drop counters undecided in
726 s, the kind of point that it leaves open on releases 1.3 and 1.4, whose
logic release 1.5 does not change. The item is listed in ``signoff/pending``.

The whole sign-off of commit b9514b3 ran with ``--record``
(``make signoff-1.5 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``), alone on the
machine, from 03:18 to 03:53 on 2026-12-27::

  SIGNOFF OPEN htf_sector_eco5 (not signed off): 29 passed; open: equiv;
    not applicable: antenna, rebuilt, levels, record
  OPEN  equiv        5 of 6 items passed, 1865 s
        error registers: 48 of 14222 registers' next states are undecided:
        g_bank[0].u_bank_queue.u_drop_counter.count[0] ... and 43 more

==========================  ============================  =====================
Check                       Release 1.5                   Release 1.4
==========================  ============================  =====================
slack                       setup +22.1 ps (func, SS),    +22.2 ps, +2.9 ps
                            hold +2.9 ps (FF)
ir                          1.68% on VDD, 1.90% on VSS    1.68% / 1.90%
power (workload, TT)        87.9 mW                       87.7 mW
bench                       16 of 16, readout 393 cycles  16 of 16, 391 cycles
coverage                    100% of lines, 100% of        100% / 100%
                            branches
mutants                     29 of 30, control 20 of 20    30 of 30, 20 of 20
gatesim                     24 of 24                      24 of 24
rtl                         7 of 7 (1,350 of 44,958       7 of 7 (1,356 of
                            points on random runs)        44,961)
frozen                      7 of 7                        7 of 7
goals                       0 added, 2 removed, 0 moved,  14 added, 6 removed,
                            0 resized, 6 nets rerouted    35 nets rerouted
faults                      2 of 2                        2 of 2
drc, lvs                    pass (69 of 345 windows)      pass
equiv                       open: 48 bits of drop         open: 52 bits
                            counters undecided
==========================  ============================  =====================

The own checks and the equivalence of the change ran after it
(``make axi-reset-own-checks axi-reset-equiv``) and passed: floorplan,
clock tree (``clk`` 296.7 to 324.6 ps, skew 27.9 ps; ``axi_clk`` 291.6 to
298.5 ps, skew 6.9 ps), cells (SLVT 17.4%), clones, views against flat
timing (every figure within 5 ps), scan shift through 16 chains (chain 15 of
155 flops), the stage report (90.7% to 97.8%), the reset entry check (0
failing loads of 4 reached from 4 cleared flops) and its bad case, the
latency (10 cycles) and four-state tests, the link probe bench, the
equivalence checker on the synthesis (equivalent) and the open-tool pairing
of the routed netlist (PASS in 453 s, its bad case refused).

The mutant and the test of the queue ranks
------------------------------------------

The mutants check of that run passed with 29 of 30. The survivor sat in bank
11's queue: the rank ahead of link 2 held at offset 3 (``links_ahead``, a
term of ``rank_sum`` stuck at 1), which gives a request of link 2 a second
queue entry. Commit e11e7e9 adds to the ``banks`` run every count of
requests ahead of each link in every bank, and band cells that show a request
merged into an earlier link's entry (Verification plan, Release 1.5). The
survivor is read as one term held at 1, where the bit feeds the rank ahead of
link 3 when link 2 sends three or four requests; copies of the RTL with
either form passed the former bench and fail ``banks_links`` now, in both
simulators. Whole bits stuck in every bank fail too, though the former bench
caught them already::

  term, 3 requests    ERROR cycle 179471: event 283 fitter word c046c00000800000, expected c046c00000000000
  term, 4 requests    ERROR cycle 180154: event 284 fitter word c047000000800000, expected c047000000000000
  [2][3] bank 11      ERROR cycle 169749: event 268 fitter word 40432ef3c0000000, expected 404330f7c0000000
  [1][1] every bank   ERROR cycle 172161: event 272 fitter word 40440307c0000000, expected 404400f7c0000000
  [3][5] every bank   ERROR cycle 169713: event 268 fitter word 404320f3c0000000, expected 404320f7c0000000
  [3][0] stuck at 0   ERROR cycle 169641: event 268 fitter word 404300f5c0000000, expected 404300f7c0000000

The stuck bits where they feed the rank of one request alone are not all
caught (69 of 470 in bank 11 pass every run, 115 before).

The release bars
----------------

The release bars ran on commit e11e7e9 (``make signoff-1.5
SIGNOFF_ARGS=--release SIGNOFF_JOBS=8``), alone on the machine but for the
end of the runs of the faults above, from 05:57 on 2026-12-27::

  PASS  bench        16 of 16 items passed, 1035 s
  ERROR equiv        5 of 6 items passed, 1924 s
  PASS  mutants      2 of 2 items passed, 1974 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL htf_sector_eco5 (not signed off): 30 passed; failed: equiv;
    not applicable: antenna, rebuilt, levels

Every figure of the record was within 2%. Mutants caught 30 of 30 with the
test above, and control mutants 19 of 20 by the main bench alone, which is
what binds at a release: the survivor holds link 1's transform clock gate
open (``htf_transform.sv`` line 144), the kind of mutant that the clock-gate
bench catches outside a release. Equiv left the same 48 bits undecided.

The own checks and the equivalence of the change ran after it and passed
again, the open-tool pairing of the routed netlist in 459 s. The target's
exit status is 2, from the sign-off verdict alone.

CI was rehearsed on commit bb6a889, before the test of the queue ranks, and
on commit 4a47e28, after it, and every step passed (2,766 s and 2,030 s,
``tools/README.rst``). Not run: the release run of all six releases.
