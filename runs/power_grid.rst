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

DRC markers in the stock classes
--------------------------------

Sign-off's DRC check on ASAP7 runs the flow's KLayout deck on 69 of the die's
345 windows of 10 um and fails only on rules that stock blocks do not break.
Markers in the rules that stock blocks also break are counted as
``drc_stock_markers``, which rose from 38,562 to 85,247 with the grid of commit
4b4b114. Both grids were checked again with the same command,
``signoff run signoff/htf_sector.toml --only drc -j 4``:

* before: commit 08e2b2e, the last with the old grid, built to GDS with
  ``make layout THREADS=4`` in a separate checkout with its own build folder
* after: the current build in ``build/layout``, placed and routed at 8 threads
  with the flow, RTL and constraints that are the same from commit 4b76264 to
  16c489a

The two runs drew the same windows in 66 of 69 cases. The rule counts add up
to each run's ``drc_stock_markers`` in its ``report.json``:

::

  before  note: 38562 markers lie in 16 rules that stock blocks break too, and are not judged
  after   note: 84955 markers lie in 17 rules that stock blocks break too, and are not judged

The after figure is 292 below the recorded 85,247, since setup repair changed
after commit 4b4b114 (commits 7dcae55 and 4b76264) and the windows are drawn
by signal wire density.

================  =========  =========  ==========
Rule              Before     After      Difference
================  =========  =========  ==========
V7.M8.AUX.2       4,085      32,461     +28,376
V4.M5.AUX.2       8,949      17,607     +8,658
V2.M3.AUX.2       4,279      8,295      +4,016
V6.M7.AUX.2       2,845      5,747      +2,902
V5.M6.AUX.2       8,020      10,096     +2,076
M4.S.5            2,709      2,994      +285
M1.S.2            3,678      3,793      +115
M5.S.5            411        500        +89
M4.S.3            25         43         +18
M4.S.4            14         31         +17
GATE.S.1          0          11         +11
GATE.ACTIVE.S.4   1          2          +1
LIG.LISD.S.7      112        112        0
LIG.SDT.S.8       2          2          0
V1.S.4            4          4          0
V0.S.1            91         84         -7
LIG.S.4-5         3,337      3,173      -164
total             38,562     84,955     +46,393
================  =========  =========  ==========

Causes
~~~~~~

Each marker of ``drc/violations.txt`` was matched by its layer and box against
the supply shapes of the run's DEF (the special nets VDD and VSS, with every
via expanded to its cuts) and, where none was hit, against the placed cells.
A marker on a routing layer that touches no supply shape lies on a signal via
or wire, which was confirmed for one of them against the DEF's nets. The last
column compares the markers with that via's cuts inside the checked windows.

============  =============================================  ======  ======  ===========
Rule          Cause                                          Before  After   Cuts marked
============  =============================================  ======  ======  ===========
V7.M8.AUX.2   V7 arrays between M7 straps and M8 lines       4,085   32,461  all
V4.M5.AUX.2   M2 to M5 via stacks under the M5 straps        8,540   16,572  both of 2
V4.M5.AUX.2   macro grid, M5 straps on the register files    409     1,035   all
V2.M3.AUX.2   M2 to M5 via stacks under the M5 straps        4,279   8,295   1 of 3
V6.M7.AUX.2   V6 arrays between M6 and M7 straps             2,845   5,747   all
V5.M6.AUX.2   bar vias between M5 and M6 straps              899     1,780   both of 2
V5.M6.AUX.2   signal vias                                    7,121   8,316   not counted
M4.S.5        signal wires                                   2,686   2,963   not counted
M4.S.3 to .5  M4 pads of the M2 to M5 stacks                 50      83      not counted
M5.S.5        signal wires                                   411     500     not counted
M1.S.2        scan flops (``SDFHx*``)                        3,678   3,793   not counted
GATE.S.1      half-site fillers                              0       11      not counted
============  =============================================  ======  ======  ===========

The growth is in the grid's vias, and its count follows the grid's pitches.
The M7 to M8 arrays grew from 147 to 161 cuts each, and their number by about
eight times, with M8 lines at 5.6 um in place of 21.6 um and M7 straps at
10.8 um in place of 21.6 um. The stacks under M5 and the M5 to M6 vias doubled
with the M5 pitch of 2.7 um, the V6 arrays with the M7 pitch, and the macro
grid's vias with its M5 pitch of 1.08 um. The signal wires, scan flops and
fillers moved by a few percent with the new placement. No rule of M8, M9 or V8
has a marker in either run (57,857 V8 cuts in the windows after), and no
marker lies at a strap end.

The rules that grew flag a cut that is not exactly as wide as the metal above
it. The deck takes the edges at 90 degrees for this, so a cut under a vertical
strap (M5, M7) passes only when it fills the strap's width, and a cut under a
horizontal strap (M6, M8) is marked even when it fills the strap's width. The
kit's bar vias are made for 0.288 um straps (``M7_M6widePWR1p152`` and
``M6_M5widePWR1p152``), and only the first one meets the deck.

Stock grid
~~~~~~~~~~

The flow's own example for the kit (``gcd``, built by the flow's Makefile with
its ``config.mk`` and ``NUM_CORES=4``) has the platform's grid: 18 nm rails on
M1 and M2, 0.12 um M5 straps at 5.4 um and 0.288 um M6 straps at 5.4 um, the
same straps and vias as the old grid up to M6, and nothing above. The command
line that sign-off ran for a window was run by hand on its GDS, once as the
flow wrote it and once flattened as sign-off cuts its windows. The flattening
matters: in the flow's GDS, the bar vias between M5 and M6 are cells of their
own and none of their 16 cuts is marked, while in the flattened one all are.

The densities below are per 100 um2 of the grid: the core of ``gcd`` (56.7 um2,
two strap pairs of each layer) and the 6,331 um2 of checked windows of the
block, register files included.

===========================================  =========  ======  ======
Markers per 100 um2                          ``gcd``    Before  After
===========================================  =========  ======  ======
V4.M5.AUX.2, M2 to M5 stacks                 197        135     262
V2.M3.AUX.2, M2 to M5 stacks                 99         68      131
V5.M6.AUX.2, bar vias between M5 and M6      28         14      28
V6.M7.AUX.2, V6 arrays                       none       45      91
V7.M8.AUX.2, V7 arrays                       none       65      513
===========================================  =========  ======  ======

The stock grid shows the first three in kind, with the same share of each
via's cuts marked. Its density is higher than the old grid's only because a
core of 7.5 um holds two strap pairs, where an unbounded grid at 5.4 um has
one pair in 5.4 um (69 stacks per 100 um2 against the 99 of ``gcd`` and the 68
before). The new grid has twice the stacks of the stock grid, since the M5
pitch was halved to remove the drop between the south-west stub stores and the
first strap. The V6 and V7 arrays are the block's own, because the stock grid
ends at M6 and a stock block's pins are on M6.

Grid change tried
~~~~~~~~~~~~~~~~~

The V6 and V7 arrays follow from two settings of the block's own grid, the M7
strap width (``m7_strap`` in ``flow/settings.tcl``) and the M7 to M8
connection in ``flow/pdn.tcl``. With M7 straps of 0.288 um, pdngen takes the
kit's bar via ``M7_M6widePWR1p152`` (four 0.288 by 0.032 um cuts, each as
wide as the strap), which the deck accepts. A V7 cut under an M8 line is
marked whatever its size, so the V7 arrays were thinned to a cut pitch of
0.156 um, 24 cuts in place of 161 at each crossing:

::

  -set m7_strap {0.544 1.6 10.8 2.528}
  +set m7_strap {0.288 1.6 10.8 2.528}

  -add_pdn_connect -grid core -layers {M7 M8}
  +add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.156 0.156}

The changed grid was built to GDS in a separate checkout of commit 16c489a
with its own build folder
(``make layout power-sources build/macro/fakeregfile_128x64.lib THREADS=4
LAYOUT_THREADS=4``) and checked with
``signoff run signoff/htf_sector.toml --only drc,grid,ir -j 4``:

::

  PASS  grid         7 of 7 items passed, 111 s
  PASS  ir           2 of 2 items passed, 1011 s
  PASS  drc          3 of 3 items passed, 1176 s
        note: 52448 markers lie in 15 rules that stock blocks break too, and are not judged

The drop of the current grid was measured on the current build with
``signoff run signoff/htf_sector.toml --only ir -j 4``.

=====================  ==================  ==================
Figure                 Current grid        Changed grid
=====================  ==================  ==================
V6.M7.AUX.2            5,747               0
V7.M8.AUX.2            32,461              4,894
other stock rules      46,747              47,554
``drc_stock_markers``  84,955              52,448
IR drop, VDD           1.58% (11.0 mV)     1.68% (11.7 mV)
IR drop, VSS           1.95% (13.6 mV)     1.90% (13.3 mV)
=====================  ==================  ==================

The change removes 32,507 markers, all of them in rules that are not judged,
and leaves both rails within the limit of 3%. The worst VDD point stays at a
leaf buffer of the macro clock next to the north register files, and VDD rose
by 0.1 point while VSS fell by 0.05. Part of both may come from the different
placement. The other rules moved by 807
markers, mostly on signal vias and wires, because the changed grid was placed
and routed at 4 threads against 8 for the current build and two of the 69
windows differ. The flow takes the change, since the two arrangements are the
block's own and a stock grid has neither. Rebuilt at 8 threads with it, the
flow's own timing after the ECO stage is +16.6 ps of setup at SS and +4.8 ps of
hold at FF, with no router violation. The whole sign-off of that layout is
recorded in ``runs/signoff.csv``.

Not checked
~~~~~~~~~~~

Every figure here comes from 69 sampled windows of 345, so the counts are a
sample and not the die's total. The changed grid was checked only for DRC, the
grid and the static drop. Its timing, routing, LVS and power were not run in
sign-off, although the router ended with no violation. The stacks from M2 to
M5 and the bar vias between M5 and M6 were left as they are, since they are
the stock grid's own arrangement. Going back to an M5 pitch of 5.4 um would
halve their markers (about 13,000) but bring back the drop next to the
south-west stub stores, and it was not tried. A wider M5 strap (0.216 um) takes
the kit's bar via for V4, but was seen in a scratch pdngen run on one window to
give a six-cut V2 stack with more markers than it saves, and was not built.
