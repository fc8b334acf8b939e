Power grid rework
=================

The first whole sign-off missed the static IR drop limit of 3% on both rails
(14.1% on VDD, 25.8% on VSS). Two causes were found in its reports.

Each register file was counted at 10.7 mW, where the specification gives 3 mW.
Sign-off adds ``power.macro_mw`` to the power of the macro's Liberty view, and
the kit's view of the fake register file has clock-pin energies of 1.345 pJ on
each edge of both clocks, which make 7.6 mW a macro at the workload. The 20
register files came to 214 of the 240 mW. Sign-off now reads a copy of the
view made at build time without its power groups, with the timing tables
unchanged, so each instance counts the 3 mW estimate.

The mesh could not spread a bump's current. With straps of 1.6 um on a
21.6 um pitch, the cell with the least drop on VSS was already 20 mV below
ground, and VSS had 8 bumps over the block against 15 for VDD, none within
50 um of the west edge. The kit's rules limit M8 and M9 lines to 2 um
(``M9.W.5`` in the sign-off deck), and the grid builder drops a line whose
gap to the next one is narrower than about its width. The new mesh has 1.8 um
M8 lines on a 5.6 um pitch and five 1.8 um M9 lines on a 3.9 um pitch under
each bump column, with the M5 straps at 2.7 um and the M7 straps at 10.8 um
(half their former pitches) and a macro grid of M5 straps at 1.08 um. The
block is placed a quarter bump pitch inside the bump array, so both rails
have a bump column and row within 37.5 um of every edge.

Variants of the grid were compared at the routed placement with OpenROAD's
static analysis in a scratch session, fed with the first run's instance
powers and the same source points. That analysis gave 14.07% and 25.84% on
the old grid, against sign-off's 14.14% and 25.84%. With the register files
at 3 mW the old grid still read 4.9% and 8.6%. Halving the M5 pitch removed
a hot spot between the south-west stub stores and the first core strap,
where the macros' clock buffers stand, and halving the M7 pitch lowered the
drop over the north and south macro rows. These scratch runs are not part of
the project.

The whole sign-off run on the new layout (commit 4b4b114, 8 cores, 32
minutes) passed the drop on both rails:

::

  PASS  power        4 of 4 items passed, 1173 s
  FAIL  ir           2 of 3 items passed, 1772 s
        fail pending/*: nothing fails under the pending row htf_sector:ir: remove the row
        note: static, with ideal supplies: VDD at the 15 points of power.sources; VSS at the 12 points of power.sources
  FAIL  record       15 of 16 items passed, 0 s
        fail power_mw: 85.663, recorded as 240.17 (within 4.8)

The two failures were the stale pending row, since removed, and the recorded
power of the earlier run. The clean rebuild that followed (``make signoff``)
then failed the project's clone check: timing repair at global routing had
rebuilt logic cones behind a transform step clone and given it 26 sinks
(limit 24). Setup repair at global routing and in the ECO stage now copies no
gates and rebuilds no cones (commit 7dcae55), which left at most 22 sinks.

A second clean rebuild with ``make signoff SIGNOFF_ARGS=--record`` on commit
500008e (8 cores, 36 minutes) ended with the own checks passing and:

::

  PASS  slack        42 of 42 items passed, 833 s
  PASS  power        4 of 4 items passed, 1218 s
  PASS  ir           2 of 2 items passed, 1492 s
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed, 1603 s
  SIGNOFF PASS htf_sector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It is recorded in ``runs/signoff.csv``. The last column below is that run.

==================  ================  ================  ================
Figure              First sign-off    New grid          Recorded
==================  ================  ================  ================
power               240.2 mW          85.7 mW           85.8 mW
register files      214.4 mW          60.1 mW           60.1 mW
IR drop, VDD        14.1%             1.58% (11.0 mV)   1.58% (11.0 mV)
IR drop, VSS        25.8%             1.94% (13.6 mV)   1.95% (13.6 mV)
average drop, VDD   45.6 mV           3.2 mV            not read
setup slack, SS     +13.3 ps          +13.5 ps          +12.1 ps
hold slack, FF      +4.6 ps           +3.9 ps           +4.9 ps
cell area           13,330 um2        13,386 um2        13,456 um2
utilization         63.9%             64.1%             64.3%
global route over   22 tracks         22 on 17 edges    15 on 20 edges
==================  ================  ================  ================

The worst points are the leaf buffers of the macro clock next to the north
register files and a macro clock buffer south of the west stub stores. The
DRC check judged no marker, and the number of markers in the rules that stock
blocks also break rose from 38,562 to 85,247 with the larger grid. Current
density was not checked, since the kit gives no limit.
