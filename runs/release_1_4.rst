Release 1.4
===========

Release 1.4 moves the entry into reset onto a clock edge. In releases 1.0 to
1.3 each reset synchronizer drove the domain's synchronously reset registers
and the AXI ready masks from its second flop, which the reset pin clears at
any time in the cycle. That output was a data input at thousands of D pins,
each reached through its own wire, so at the edge that the fall ran into a
register could take a mix of old and reset bits. The configuration registers,
which the core copies into each event, and the core status, which selects
SLVERR for counter accesses on ``axi_clk``, were exposed to this, and a
simulation without delays could not show it.

Cause and fix
-------------

The project's reset entry check (``make check-reset-entry``) walks the logic
from the output of every flop with a clear or preset in use and lists every
load other than the D pin of the next flop of its own synchronizer. On the
routed netlists of release 1.0 and release 1.3 it fails::

  release 1.3: 3548 failing loads (3493 flop D pins, 52 clock-gate enables,
               3 AXI ready ports) from 6 cleared flops, none in test mode only
  release 1.0: 3534 failing loads from 6 cleared flops

The patch (``eco/reset_entry.patch``, after release 1.3's two) adds two
clocked stages after the two cleared ones in ``htf_reset_sync`` and drives
the registers and the ready masks from the last one, so every register of a
domain enters reset at the third rising edge of its clock after the pin falls
and leaves it at the fourth after the pin rises. The second synchronizer of
``rst_n`` on ``axi_clk`` is replaced by one register, ``htf_reset_status``,
that samples the core synchronizer's first clocked stage, so counter accesses
answer SLVERR from before the counters take their reset values. The readies
are masked by the clocked stage as well, so that the port and the slave
agree on every handshake (Design review, Release 1.4).

The change
----------

``eco/reset_entry.tcl`` (``make reset-layout``) runs on release 1.3's final
database at 8 layout threads. It adds the five registers under the names
that synthesis gives them, four inverters and a hold buffer on each new scan
link, moves every load of each second stage to the fourth, and removes the
former status synchronizer with the cells that served it alone (its inverter
and tie, and the two buffers of its branch of ``rst_n``). The registers join
the leaf of their synchronizer, and the scan chains take them as the
procedures of release 1.1 stitch them.

=====================================  ============  ===========
Figure (the change's stage)            Release 1.3   Release 1.4
=====================================  ============  ===========
setup, SS, whole design (ps)           +12.2         +12.2
hold, FF, whole design (ps)            +4.8          +4.8
hold, FF, endpoints it can move (ps)   +11.5         +11.7
cells added / removed                                14 / 6
cells moved / resized                                0 / 0
nets rerouted                                        29
router violations                                    0
=====================================  ============  ===========

The flow's timing above uses the flow's own extraction. The first run of the
stage put the core synchronizer's last stage ahead of a flop on a later leaf
of ``clk``, and that scan link had +1.1 ps of hold at FF; a hold buffer on
each new scan link, by the flop that it feeds, gave the figures above.

Synthesis of the patched RTL names the kind of about 3,400 registers
differently (``$_DFF_P_`` where release 1.3 has ``$_SDFF_PP0_``), because
their reset now comes from a flop and not from a reset port, and it builds
that reset as gates. The open-tool pairing of the routed netlist against the
synthesis therefore pairs a register without a partner of its full name by
its base name, and gave no answer in 1,200 s as one run. Proving the outputs
that the whole run leaves open one part at a time (75 parts) passed in 445 s.
The equivalence checker proves the synthesis equal to the patched RTL.

Sign-off
--------

A first run of sign-off's layout checks on the change (``--only`` with every
check but the function checks and equiv, at 6 jobs) passed 19 checks,
among them frozen, lvs, drc, slack, clocks and routing, with setup +22.2 ps
at SS and hold +2.9 ps at FF, the figures of release 1.3. Its ir check could
not run, because the workload of release 1.3's testbench fails on the new
reset timing (``arready 0 with rvalid 0`` at cycle 13, where that bench
expects the slave out of reset two edges earlier), and goals then lacked the
bench's figures.

Testbench
---------

The bench, model, four-state test and clock-gate bench follow the new timing
(Verification plan, Release 1.4). With the replicas of the synchronizers
alone (the patch of commit 9e80b26), the twelve runs of the bench passed in
the two-state simulator. The directed cases at each boundary of Interface,
Resets came after the sign-off run began, in a later version of the patch;
with them the twelve runs passed in the four-state and the two-state
simulator (``make bench`` and ``bench-four-state`` on a copy with that
patch), and on the RTL
of release 1.3 the workload and the three reset runs failed there::

  FAIL  workload, core_reset, axi_reset, reset_both
  ERROR cycle 13: awready 0 wready 0 arready 1 in reset
  ERROR cycle 1731: rresp 10, expected 00        (core_reset)
  ERROR cycle 541: arready 0 with rvalid 0       (axi_reset)

The first whole sign-off
------------------------

The whole sign-off of release 1.4 with the release bars ran on commit
9e80b26 (``make signoff-1.4 SIGNOFF_ARGS=--release SIGNOFF_JOBS=8``), alone
on the machine, from 11:28. Its checks that simulate compile the design with
each bench, and several compiles of the main bench ran over 35 minutes each
on one core. The own checks and the equivalence of the change ran beside it
from 13:49 (``make reset-own-checks reset-equiv``) and passed: floorplan,
clock tree, cells, clones, views against flat timing (every figure within
5 ps), scan shift through 16 chains, the stage report, the reset entry check
and its bad case, the latency and four-state tests, the link probe bench, the
equivalence checker on the synthesis (equivalent) and the open-tool pairing
of the routed netlist (PASS in 754 s, its bad case refused).

======================  ============================  =====================
Check                   Release 1.4                   Release 1.3
======================  ============================  =====================
setup, func, SS         +22.2 ps                      +22.1 ps
hold, FF                +2.9 ps                       +2.9 ps
static IR drop          1.68% / 1.90%                 1.68% / 1.90%
power (TT, workload)    87.7 mW                       87.8 mW
readout (workload)      391 cycles                    399 cycles
bench                   16 of 16                      16 of 16
gatesim                 24 of 24                      24 of 24
mutants                 2 of 2                        2 of 2
coverage                100% / 100%                   100% / 100%
======================  ============================  =====================

The readout figure is the longest readout of the workload run of release
1.4's bench, whose events start later after the longer reset; the cause of
the difference from release 1.3's 399 cycles was not traced.

The run ended at 14:34 with ``SIGNOFF FAIL``, 28 checks passed, and three
failed::

  FAIL  equiv        2 of 6 items passed, 11032 s
        fail registers: 12819 of 13243 registers' next states differ from the synthesised netlist
        fail outputs: 3 of 106 outputs differ from the synthesised netlist: s_axi_arready, s_axi_awready, s_axi_wready
  FAIL  faults       0 of 2 items passed, 115 s
        fail link_store_disabled: the command exited with 0 and did not print 'FAIL  link bench'
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL htf_sector_eco4 (not signed off): 28 passed; failed: equiv, faults, record

Equiv lists 3,934 registers of the routed netlist as unmatched and 908 as
only in it (``equiv/points.txt``). Synthesis of the patched RTL builds the
reset of about 3,400 registers as gates and names their kind otherwise, while
the routed netlist keeps release 1.0's kinds, and the differences follow from
the unpaired registers. The open-tool pairing by base name pairs all 13,531
registers and proves the routed netlist equal to the same synthesis. The item
is listed in ``signoff/pending``; [[retimed]] entries and a synthesis that
keeps the register kinds were not tried then (see below).

The faults check applied release 1.3's two fault patches, which name files
of release 1.3's copy of the sources (``build/eco3/src``), so neither fault
reached the probe bench of release 1.4. The same faults written for release
1.4's copy (``tests/faults/*_1_4.patch``) were caught, and the faults check
alone then passed::

  PASS  faults       2 of 2 items passed, 106 s

Record needs a run with ``--record``, which was not made. The own checks and
equivalence that ``make signoff-1.4`` runs after sign-off were stopped,
since the same targets had passed beside the run.

Not run then: the release run of all five releases (releases 1.0 to 1.3
were rebuilt and their layouts not signed off again, but their design,
structure and crossings checks passed with the corrected unread-input
allowance), sign-off's bench check with the directed reset cases, and a
rehearsal of CI.

CI and the compile of the bench
-------------------------------

CI on commit ba1ac4f (the record above and its documents) failed after
9,225 s in its function step: sign-off's coverage check stopped the compile
of the bench after its 60 minutes, while bench and mutants passed. Verilator
built the twelve runs of the bench, chosen by one case statement in one
initial block, into one coroutine of 433,000 lines of C++ (27 MB), which had
also compiled for about 50 minutes on one core in the first whole sign-off.
Commit f632f0e gives each run an initial block of its own, which starts once
the setup has checked the run's name. The largest file is then 6.7 MB and the
coverage build compiles in about 2 minutes at 4 jobs; the twelve runs pass in
both simulators, and the logs of four runs equal the former build's line for
line. Sign-off's function checks alone then took 704 s::

  PASS  bench        16 of 16 items passed, 351 s
  PASS  coverage     3 of 3 items passed, 374 s
  PASS  mutants      2 of 2 items passed, 700 s

Sign-off's equiv and the register names
---------------------------------------

Synthesis tags each register instance with the kind of reset and enable that
it sees. Release 1.4's reset comes from a clocked flop, which synthesis
builds as gates, so 3,366 registers carry another tag than in the routed
netlist (``$_DFF_P_`` for ``$_SDFF_PP0_``), and sign-off's equiv pairs
registers by those names. ``scripts/register_names.py`` writes the synthesis
again with the tags of release 1.3's routed netlist and changes nothing else
(``make reset-named``; its bad case, a reference of another design, is
refused). The same synthesis without the reset inputs named gave 25 sync
resets, and registers named like a list of the routed netlist kept their
own tags, so no setting of synthesis gave the routed netlist's tags.

With the named synthesis every register paired, and ports, outputs, clocks,
resets and macros passed. Only bits of the banks' drop counters
(``g_bank[*].u_bank_queue.u_drop_counter.count``) stayed undecided, the kind
of point that sign-off leaves open on release 1.3. ``--only equiv`` runs,
each on the renamed netlist:

=============================================  ========  ====================  =======
Synthesis                                      Patience  Undecided bits        Time s
=============================================  ========  ====================  =======
as built                                       1         52 (banks 0 1 2 4 7)  693
without the rewrites hardest to prove          1         56                    738
operators built as in release 1.0's synthesis  1         32 (banks 1 2)        719
as built                                       4         52                    2,547
operators built as in release 1.0's synthesis  4         32                    2,532
operators built as in release 1.0's synthesis  10        10 (bank 2)           2,829
=============================================  ========  ====================  =======

The operators of release 1.0 came from a run of release 1.0's synthesis
that also wrote its choices and gave the same netlist byte for byte. No
setting decided every bit, so the release keeps the synthesis as built and
the item stands in ``signoff/pending`` as a fault of the tool; the open-tool
pairing of the routed netlist against the synthesis (``make reset-equiv``)
proves every register. Release 1.3's row was tried again with the same
sign-off (1.6d): the same 16 bits of bank 2 stayed undecided (705 s). On
2026-12-27 both rows were tried again with sign-off 1.6d (``--only equiv``
on the working build): release 1.3 left the same 16 bits undecided (690 s),
and release 1.4 as built the same 52 bits (717 s).

The second whole sign-off
-------------------------

The whole sign-off of commit 803a43c ran with ``--record``
(``make signoff-1.4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``), alone on the
machine, from 19:15 to 20:11 on 2026-12-26. Sign-off refuses ``--record``
beside ``--release``, since a release compares its figures with the record::

  SIGNOFF OPEN htf_sector_eco4 (not signed off): 29 passed; open: equiv;
    not applicable: antenna, rebuilt, levels, record
  OPEN  equiv        5 of 6 items passed, 2496 s
        error registers: 52 of 14223 registers' next states are undecided:
        g_bank[0].u_bank_queue.u_drop_counter.count[0] ... and 47 more

==========================  ============================================
Check                       Result
==========================  ============================================
slack                       setup +22.2 ps (func, SS), hold +2.9 ps (FF)
ir                          1.68% on VDD, 1.90% on VSS
power (workload, TT)        87.7 mW
bench                       16 of 16, readout 391 cycles
coverage                    100% of lines, 100% of branches
mutants                     30 of 30, control 20 of 20 (90% by the main
                            bench alone)
gatesim                     24 of 24
rtl                         7 of 7 (1,356 of 44,961 points on random runs)
frozen                      7 of 7
goals                       14 added, 6 removed, 0 moved, 0 resized, 35
                            nets rerouted
faults                      2 of 2
drc, lvs                    pass (69 of 345 windows)
equiv                       open: 52 bits of drop counters undecided
==========================  ============================================

Its figures are in ``runs/signoff.csv``. The own checks and equivalence that
``make signoff-1.4`` runs after sign-off then passed (the make call ended
with exit 0 after 4,412 s in all): floorplan, clock tree (``clk`` 296.7 to
324.6 ps, skew 27.9 ps; ``axi_clk`` 291.6 to 298.5 ps, skew 6.9 ps), cells,
clones, views against flat timing (every figure within 5 ps), scan shift
through 16 chains in both simulators, the stage report, the reset entry
check (0 failing loads from the 4 cleared flops) and its bad case, the
transform latency (10 cycles), the four-state test, the link probe bench
(seeds 1 and 2), the equivalence checker on the synthesis (equivalent) and
the open-tool pairing of the routed netlist (PASS in 773 s, its bad case
refused).

The release bars
----------------

Sign-off with the release bars then ran alone on commit 36b8951, the
record's commit, whose design, layout and configuration are those of
803a43c (``signoff run signoff/htf_sector_eco4.toml -j 8 --release``, from
21:01, 2,757 s). An open item fails at a release, so equiv fails on the same
fault of the tool, and every other check passed; record compared the run's
figures with ``runs/signoff.csv``::

  PASS  record       16 of 16 items passed, 0 s
  ERROR equiv        5 of 6 items passed, 2662 s
        error registers: 52 of 14223 registers' next states are undecided:
        g_bank[0].u_bank_queue.u_drop_counter.count[0] ... and 47 more
  SIGNOFF FAIL htf_sector_eco4 (not signed off): 30 passed; failed: equiv;
    not applicable: antenna, rebuilt, levels

Mutants passed 30 of 30 and 20 of 20 with the extra benches; the main bench
alone leaves the two control mutants of clock-gate enables that the
clock-gate bench catches (``htf_transform.sv`` line 144 and
``htf_bank_queue.sv`` line 269, each stuck at 1), as in release 1.3. Release
1.4 is tagged v1.4 on commit 36b8951 and is not signed off.
