Integration of the HTF sector processor
=======================================

``htf_sector`` is delivered as one flat hard macro in ASAP7. It takes stubs
from the stub router on its west edge and sends track candidates to the
Kalman fitter on its east edge, and is controlled through an AXI4-Lite port on
its north edge. The core runs on ``clk`` at 709 ps (1.41 GHz) and the control
port on ``axi_clk`` at twice that period. The block contains its clock trees,
power grid and scan chains, and the chip connects to it at its edge pins and
at its M9 supply lines. Behaviour at the ports is given in *Interface of the
HTF sector processor* and the structure in *Specification of the HTF sector
processor*.

The figures below are read from the last layout and the views built from it.
They change when the layout is rebuilt.

Outline
-------

The block is a rectangle with its origin at the lower-left corner of the die.
The die area in the final DEF is (0, 0) to (222048, 142560) at 1000 database
units per um. The core is inset by 3.24 um on the south and by 2.16 um on the
other three edges, and holds the standard-cell rows and the 20 register
files (``fakeregfile_128x64``), which stand in one row along each of the north
and south core edges.

===========================  =============================  ================
Figure                       Value                          Area
===========================  =============================  ================
die (width x height)         222.048 x 142.56 um            31,655 um2
core (width x height)        217.728 x 137.16 um            29,864 um2
core, lower-left corner      (2.16, 3.24) um
core, upper-right corner     (219.888, 140.40) um
utilization at floorplan     57.5%
===========================  =============================  ================

The core aspect ratio is 1.59, wide east-west. The derivation of the outline
from the cell area is given in Specification, Floorplan.

Layers
------

The block uses all metal layers up to M9. Its signals and clock nets are
routed on M1 to M7 (clock nets on M4 to M7), the standard-cell rails are on M1
and M2, and M5 to M9 carry the power straps and mesh. The supply pins are the
M9 lines. The abstract obstructs M1 to M9 over the whole outline, so chip
signals must be routed around the block and nothing of the chip but its supply
connection may land on it. Outside the outline all layers are free for the
chip.

Signal pins
-----------

Each signal pin is a 0.024 um by 0.084 um shape at the die edge, on M4 on the
west and east edges and on M5 on the north and south edges. Each port has a
buffer of its own inside the block. The block has 470 signal pins.

=============================================  =====  =====  ======  ==========================
Ports                                          Edge   Layer  Pins    Span along the edge (um)
=============================================  =====  =====  ======  ==========================
``stub0_*`` to ``stub3_*``, ``stub_sync``      west   M4     261     y 0.77 to 141.70
``trk_data``, ``trk_valid``                    east   M4     65      y 45.98 to 114.62
``s_axi_*``, ``axi_clk``, ``axi_rst_n``        north  M5     108     x 7.30 to 105.31
``clk``, ``rst_n``                             north  M5     2       x 106.66 to 112.82
``scan_in``, ``scan_out``, ``scan_en``,        south  M5     34      x 8.93 to 213.12
``test_mode``
=============================================  =====  =====  ======  ==========================

The clock, reset and test control pins lie at these positions, measured from
the die origin to the west side of the pin shape.

===============  =====  ==========
Pin              Edge   x (um)
===============  =====  ==========
``axi_clk``      north  36.000
``axi_rst_n``    north  55.584
``rst_n``        north  106.656
``clk``          north  112.800
``test_mode``    south  105.312
``scan_en``      south  123.744
===============  =====  ==========

Supply pins
-----------

``VDD`` and ``VSS`` are connected at the block's M9 lines, which run
north-south from y = 3.231 um to y = 140.409 um. The lines are 1.8 um wide on
a 3.9 um pitch and are grouped in bundles of five, each bundle centred under a
column of the chip's bumps. A line that would pass the east core edge is left
out, so the easternmost ``VDD`` bundle has four lines.

======  =======  =====  ===================================================
Net     Bundles  Lines  Bundle centres, x (um)
======  =======  =====  ===================================================
VDD     5        24     12.5, 62.5, 112.5, 162.5, 212.5
VSS     4        20     37.5, 87.5, 137.5, 187.5
======  =======  =====  ===================================================

The chip feeds each rail from bumps on a 50 um pitch, with the ``VSS`` bumps
offset from the ``VDD`` bumps by 25 um in both directions. The block must be
placed with a ``VDD`` bump 12.5 um (a quarter pitch) inside its lower-left
corner in each direction. The bump columns then fall on the bundle centres
above, and the block has 15 ``VDD`` bumps, at x and y of 12.5 + 50 n um, and
12 ``VSS`` bumps, at x and y of 37.5 + 50 n um. Each edge of the block then
lies within 37.5 um of a bump column and a bump row of either rail. Sign-off
takes each of these bumps as one source point on the centre line of the bundle
below it, so a placement off this alignment is not covered by the static IR
drop analysis. The grid from the rails up to M9 is described in Specification,
Power grid.

Power
-----

The specification estimates 3 mW for each register file. Sign-off takes one
figure for each macro type, so the stub stores are counted at 3 mW as well,
above the 2 mW that the specification gives for them. The block has 20
register files (16 accumulator banks and 4 stub stores), so 60 mW of the
budget is taken by the macros at that estimate. The kit's Liberty view of the
register file also has clock-pin energies (about 7.7 mW a macro at the
workload), which sign-off leaves out in favour of the 3 mW estimate. Both
figures rest on a fake macro and are estimates.

The power of the whole block is reported by each whole sign-off run, at the
workload of the testbench (see Verification plan, Stimulus). The run recorded
in *Closure under the frozen limits* reported 87.7 mW, of which 60.1 mW are the
register files at the 3 mW estimate, at TT. With the kit view's own power the
block draws 182.1 mW (record *Power and drop estimates*).

The limit on static IR drop is 3% of the supply on each rail. The same run
measured 1.68% (11.7 mV) on ``VDD`` and 1.90% (13.3 mV) on ``VSS`` with the
bump alignment above. With the kit view's own power the drop is 2.98% on
``VDD`` and 4.34% on ``VSS``, over the limit at the west stub store of link 2.
A drop at another alignment on the bump array was not analysed.

Clocks
------

===========  ==========  ======================================================
Clock        Period      Source
===========  ==========  ======================================================
``clk``      709 ps      core clock, 1.41 GHz
``axi_clk``  1418 ps     ``clk`` divided by two at the source, rising edges
                         coinciding with rising edges of ``clk``
===========  ==========  ======================================================

The two clocks are related. Every path between them is timed at one ``clk``
period and has no synchronizer, so the chip must derive ``axi_clk`` from
``clk`` and keep their rising edges aligned at the block's clock pins. Both
clocks carry 21 ps of setup and 10 ps of hold uncertainty, and the timing is
derated by 5% early and late on cells and wires (10% on the register files,
which have a typical view only). The timing therefore takes the register
file's clock to ``rdata_out`` as 196 ps early and 240 ps late (218 ps in the
view), and a setup and a hold of 50 ps on every input against its clock. A
real macro must be checked against these figures, and the slack, IR-drop and
power figures of this block that rest on them are estimates.

Each clock has a separate tree inside the block. The insertion delay of every
sink must lie between 250 and 380 ps at SS, and the skew of each clock must be
60 ps or less. The clock tree stage of the layout flow reports these figures
for the layout of commit 7dcae55, taken midway between early and late arrival
over the flops and register-file clock pins, with estimated parasitics.

===========  ======  ======  ==========  ==========  ==========  ===========
Clock        Corner  Sinks   Least (ps)  Mean (ps)   Most (ps)   Spread (ps)
===========  ======  ======  ==========  ==========  ==========  ===========
``clk``      SS      13713   313.7       325.0       334.3       20.6
``clk``      FF      13713   179.0       187.9       200.9       21.9
``axi_clk``  SS      147     322.9       323.8       325.2       2.3
``axi_clk``  FF      147     177.8       178.7       180.2       2.3
===========  ======  ======  ==========  ==========  ==========  ===========

The port budgets below are counted from the mean clock arrival at the block's
registers, not from the clock pin. The router and the fitter hang off the
chip's tree, and their registers on the links must be clocked within the same
range as the block's port registers. The chip's tree must therefore reach the
``clk`` and ``axi_clk`` pins earlier than those neighbours by the block's
insertion delay. The Liberty views carry that delay as the clock tree path of
each clock.

Resets
------

``rst_n`` resets the core on ``clk`` and ``axi_rst_n`` resets the AXI slave
and the configuration registers on ``axi_clk``. Both are asynchronous and
active low, and there is no required order between them. Each passes through
a synchronizer on its own clock of two flops cleared by the pin and clocked
flops after them, two on ``clk`` and one on ``axi_clk``. Only the last clocked
flop drives the domain's registers and the AXI readies, so every register
enters reset at one clock edge: the third ``clk`` edge after ``rst_n`` falls,
and the second ``axi_clk`` edge after ``axi_rst_n`` falls, so that the AXI
side is in reset before the shortest reset ends. A register on ``axi_clk``
samples the core synchronizer's first clocked flop and tells the AXI side
that the core is in reset. Releases 1.0 to 1.3 drove the registers from the
second cleared flop and had a second synchronizer of ``rst_n`` on ``axi_clk``
for that purpose, and release 1.4 had two clocked flops on ``axi_clk`` as
well.

=============  ===========  ============================
Reset          Clock        Shortest low pulse
=============  ===========  ============================
``rst_n``      ``clk``      2 cycles (1418 ps)
``axi_rst_n``  ``axi_clk``  2 cycles (2836 ps)
=============  ===========  ============================

The wire from each reset pin to its synchronizer is bounded to 709 ps, so that
both cleared flops see the fall in the same cycle. No removal
check is made at the pins, because the synchronizers retime the release. The
behaviour of the block in and after reset is given in Interface, Resets.

Port timing
-----------

A budget is the part of the period taken by the chip outside the pin. An input
budget is the latest arrival at the pin after the mean clock arrival at the
block's registers, and an output budget is the time the chip needs from the
pin to its capturing register. Minimum delays are 0 ps at all ports in the
table below. The reset pins have no budget, only the 709 ps bound given under
Resets.

==================================  ===========  =========  ==========  ===========
Ports                               Clock        Input      Output      Inside
==================================  ===========  =========  ==========  ===========
``stub*``, ``stub_sync``            ``clk``      285 ps                 403 ps
``trk_data``, ``trk_valid``         ``clk``                 320 ps      368 ps
``s_axi_*``                         ``axi_clk``  640 ps     640 ps      757 ps
``scan_in[0]`` to ``[14]``,         ``clk``      285 ps                 403 ps
``scan_en``
``scan_out[0]`` to ``[14]``         ``clk``                 320 ps      368 ps
``scan_in[15]``                     ``axi_clk``  285 ps                 1112 ps
``scan_out[15]``                    ``axi_clk``             320 ps      1077 ps
==================================  ===========  =========  ==========  ===========

The last column is what the budget leaves inside the block, the period less
the budget and the 21 ps of setup uncertainty (for example
709 - 285 - 21 = 403 ps at the stub inputs). The scan ports carry the budgets
of the links beside them in the functional mode, because the ends of a chain
are ordinary flops timed at the core period there.

Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and each
output to drive 4 fF. A driver weaker than this or a larger load takes time
from the block's side of the budget.

Modes
-----

The block is timed in two modes, each with a separate constraint file.

=========  ===========  =============  ==========================  ================================
Mode       ``scan_en``  ``test_mode``  Clocks                      Port budgets
=========  ===========  =============  ==========================  ================================
func       0            0              709 and 1418 ps             as in Port timing
shift      free         1              both 10 ns, one source      scan ports 3 ns in and out, the
                                                                   others as in func
=========  ===========  =============  ==========================  ================================

In func, ``scan_en`` and ``test_mode`` must be held at 0, and ``scan_out`` is
undefined. In shift, ``test_mode`` opens every clock gate through its test
enable and holds the synchronized resets inactive, and ``scan_en`` high holds
the register-file enables low. The shift budgets leave 30% of the shift period outside
the block at the scan ports. The shift mode leaves ``scan_en`` free, so that
it times the capture cycle of a test as well as the shift, both at 100 MHz.
Capture at the functional period with ``test_mode`` high is not timed.

Scan chains
-----------

All flops but the cleared flops of the reset synchronizers are scan flops (``SDFHx*``),
stitched by placement into 16 chains. Chains 0 to 14 hold the ``clk`` flops in
strips from west to east, and chain 15 holds the ``axi_clk`` flops. The kit's
scan flops have only an inverted output, so the data inverts once at each
flop of a chain, and a chain of odd length returns the complement of what was
shifted in.

=====  ===========  =====  ========================  =========================
Chain  Clock        Flops  ``scan_in`` x (um)        ``scan_out`` x (um)
=====  ===========  =====  ========================  =========================
0      ``clk``      913    8.928                     9.888
1      ``clk``      914    23.424                    24.384
2      ``clk``      914    37.968                    38.928
3      ``clk``      914    52.464                    53.424
4      ``clk``      914    67.008                    67.968
5      ``clk``      913    81.504                    82.464
6      ``clk``      914    96.000                    96.960
7      ``clk``      914    110.544                   111.504
8      ``clk``      914    125.040                   126.000
9      ``clk``      913    139.584                   140.544
10     ``clk``      913    154.080                   155.040
11     ``clk``      914    168.576                   169.536
12     ``clk``      913    183.120                   184.080
13     ``clk``      913    197.616                   198.576
14     ``clk``      913    212.160                   213.120
15     ``axi_clk``  155    60.096                    61.056
=====  ===========  =====  ========================  =========================

The pins of each chain are a pair on the south edge, placed under the chain's
strip (chain 15 under the AXI pins). The order of the flops in each chain is
written by the scan stitch stage of the layout, and each change on the routed
layout records the chains as it leaves them. The table gives the chains of
release 1.5.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views``,
rebuilding the layout first where it is out of date. All views but the GDS are
written from the database of the ECO stage, each timing corner and each mode
in a separate session.

========================  ==========================  ==============  ===================================
File                      Made by                     Corner or mode  Left out
========================  ==========================  ==============  ===================================
``htf_sector.lef``        ``flow/abstract_view.tcl``  any             all but the outline, the signal
                                                                      pins and the M9 supply pins, with
                                                                      M1 to M9 obstructed over the
                                                                      whole outline
``htf_sector.v``          ``flow/abstract_view.tcl``  any             supply connections
``htf_sector_ss.lib``     ``flow/timing_view.tcl``    SS, func        driving cell of the inputs, clock
                                                                      uncertainty, derates of the delay
                                                                      arcs, power
``htf_sector_ff.lib``     ``flow/timing_view.tcl``    FF, func        as at SS
``htf_sector_ss.spef``    ``flow/timing_view.tcl``    SS              nothing of the routed nets
``htf_sector_ff.spef``    ``flow/timing_view.tcl``    FF              nothing of the routed nets
``htf_sector.func.sdc``   ``flow/mode_view.tcl``      func            shift, with ``scan_en`` and
                                                                      ``test_mode`` held at 0
``htf_sector.shift.sdc``  ``flow/mode_view.tcl``      shift           capture at the functional period,
                                                                      with ``test_mode`` held at 1
``htf_sector.gds``        ``scripts/merge_gds.py``    any             layout of the register files
                          (copy)
========================  ==========================  ==============  ===================================

SS is 0.63 V at 100 C and FF is 0.77 V at 0 C. The netlist holds the scan
flops, chains and clones, and the fill and tap cells. The platform has one set
of extraction rules, so both SPEF files are extracted with the same rules.

The kit has no layout for ``fakeregfile_128x64``, so the 20 register files are
empty cells in the GDS, placed under the macro name. The chip's GDS merge must
supply their layout.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session that has only its corner's
libraries loaded, because with both corners loaded the fast model would get
the slow clock-to-output times. The models are written with propagated clocks
and the corner's extracted parasitics, from the func constraints without the
driving cells of the inputs, because the driver of the clock ports would
otherwise be counted into every arc of the model. They hold no clock
uncertainty, which the chip adds at its own level.

The func constraints hold ``test_mode`` at 0, and hold ``scan_en`` at 0 only
for sign-off. In the models ``test_mode`` therefore has no arcs and the clock
gates are timed with their functional enables, while ``scan_en`` is free and
has setup and hold arcs to both clocks. Together with the arcs of ``scan_in``
and ``scan_out`` at the ends of the chains, the models thus carry the scan
shift paths, and their values do not depend on the clock period. A model
written with ``scan_en`` held at 0 differed only in the arcs of ``scan_en``.

The setup and hold constraints of the models include the 5% derates of the
func constraints, but their clock-to-output arcs do not. The chip must derate
the cell delays of the models by 5% early and late, as a global
``set_timing_derate -cell_delay`` like the block's own does, and must not
derate their checks again. Without that derate the clock-to-output times are
5% optimistic for both setup and hold, by up to 26 ps at SS on the fitter
link in the views of commit e9cca7f.

The bound of 709 ps on the resets ignores clock latency and has no equivalent
in Liberty. The models give the recovery check at the clear pins of the reset
synchronizers against the clock port instead, and the chip must set the bound
in its own constraints.

``make compare-views`` holds the models against flat timing of the routed
block at each corner. The model is read in a wrapper with the clocks, the
4 fF loads and the global cell derates of the func constraints. The flat timing
reads the corner's cell libraries, ``htf_sector.v`` and the corner's SPEF, with
propagated clocks and the func constraints less the driving cells, the port
delays and the clock uncertainty. Both sides take zero port delays against the
clock port and zero input slew. For each group of inputs the table gives the
worst setup and hold constraint at the port, and for each group of outputs the
longest and the shortest delay from the clock port, each over both clocks. The
check fails where a figure of a group and clock differs by more than 5 ps or
has a path on one side only, or where a group has no path.
``compare-views-bad`` must see it refuse the slow model given as the fast one.
These figures, in ps, were measured by ``make compare-views`` in the recorded
``make signoff`` run of commit d07b80f.

=================================  =======  ========  =======  ========  =======
Ports                              Figure   SS model  SS flat  FF model  FF flat
=================================  =======  ========  =======  ========  =======
``stub*``, ``stub_sync``           setup    -46.9     -46.9    -56.6     -56.6
``stub*``, ``stub_sync``           hold     211.0     211.0    132.1     132.1
``trk_data``, ``trk_valid``        max      597.8     597.0    340.2     339.8
``trk_data``, ``trk_valid``        min      392.5     392.6    215.3     215.3
``s_axi_*`` inputs                 setup    351.0     350.4    188.2     188.0
``s_axi_*`` inputs                 hold     216.7     216.7    127.0     127.0
``s_axi_*`` outputs                max      599.0     598.1    308.2     308.3
``s_axi_*`` outputs                min      395.8     396.1    211.4     211.4
``scan_in``                        setup    -12.3     -12.2    -31.2     -31.1
``scan_in``                        hold     202.8     202.7    130.0     129.9
``scan_out``                       max      529.7     528.9    283.3     283.2
``scan_out``                       min      391.8     392.0    211.8     211.7
``scan_en``                        setup    69.7      68.8     61.0      60.4
``scan_en``                        hold     171.6     172.4    116.4     116.3
``rst_n``, ``axi_rst_n``           setup    -186.7    -186.8   -115.7    -115.6
=================================  =======  ========  =======  ========  =======

The largest difference is 0.9 ps. The resets have no hold figure, because the
constraints drop the removal check.

Mode constraints
~~~~~~~~~~~~~~~~

The mode constraints are those that sign-off reads, with ``scan_en`` held at 0
in func. Their port delays are given against the clock pin of one register
inside the block, the one nearest the mean arrival at SS with the extracted
wires, so they apply to timing with the netlist and parasitics of the block
and not to the timing models.

Spare cells and metal-only changes
----------------------------------

From release 1.2 the block holds groups of spare cells on an 18 um grid, so
that a later change of its function can be made on V0 and the via and metal
layers above, while every layer below V0 stays as released. The mix of a
group, its placement and its ties are given in *Specification of the HTF
sector processor*, Spare cells.

A change is made on the routed database of the last release, as release 1.1
was made on that of release 1.0 (*Change record: LINK_ENABLE on the routed
layout*). For each cell that it needs, the change takes the nearest free spare
of that kind. The report of the spare check gives the place of every group
with its free spares, and each spare is named after its group and kind
(``spare_g07_NAND2x1_1``). A spare is free while its output is read by nothing
and all its inputs are on its group's tie nets. On a late path the SLVT cells
of a late group are taken first.

=======  =====================================================================
Step     Action
=======  =====================================================================
free     the spare's inputs are cut from its group's tie nets, and the tie
         cells stay for the other spares of the group
connect  the spare's pins are connected to the change's nets, and the touched
         nets are routed again in an incremental global and detailed route
clock    a spare flop's clock is connected to the nearest leaf of the
         ungated tree of its own clock (``clk`` or ``axi_clk``), traced to the
         port through buffers alone
scan     the flop's scan input and scan enable are connected into a chain of
         that clock, ahead of its nearest flop, and its scan output reaches
         that flop through a spare hold buffer beside it
=======  =====================================================================

The procedures that take a spare, find the nearest free one of a kind,
connect a spare flop's clock and scan pins and buffer its scan link are in
the change scripts of the block (``eco/spare_procs.tcl``), and the trial of
the mix (*Trial of the spare mix*) uses them to make release 1.1's change
again from spares alone.

An input that the new function does not use can stay on the tie net that gives
the wanted function, for example a ``NAND2x1`` with one input tied high is an
inverter. A spare flop that is connected this way counts as a design flop from
then on. It must meet the insertion and skew targets of its clock (Clocks) and
shift through its chain, which grows by one flop (Scan chains).

A change on the metal layers cannot add a cell, move one or replace one by a
cell of another master, whether of another drive or another threshold,
because each of these changes the layers below V0. Timing can be repaired only
with the spare buffers (``BUFx4`` and ``HB1xp67`` in every group and the SLVT
``BUFx4`` of a late group) and by routing again. A change that needs more
cells of a kind than lie within reach, or a faster cell than its group holds,
cannot be made on the metal layers alone.

==============================================  =================
Layers                                          Metal-only change
==============================================  =================
fin, well, Active, GATE, gate cut (GCut), SDT   kept
local interconnect (LIG, LISD)                  kept
implants (Nselect, Pselect, LVT, SLVT)          kept
V0 and every via and metal layer above it       may change
==============================================  =================

Signals are routed on M2 to M7 (Layers), so a change leaves the power mesh on
M8 and M9 and the supply pins as they are. ``make eco-layers`` compares the
GDS of release 1.1 with that of release 1.0 layer by layer, and
``make spare-layers`` that of release 1.2 with release 1.1, and a change on
the metal layers must show no difference on a kept layer in the same
comparison against release 1.2. The outline, the pins and the placement of
every cell stay frozen against the DEF of release 1.2, as sign-off's frozen
check held them for release 1.1 against release 1.0.

Spares after release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 took 137 spares from 18 groups: 12 scan flops, 94 gates and
inverters, and 31 buffers and hold buffers. Most came from the late groups of the west band
(``g18``, ``g30``, ``g31``, ``g42``, ``g43``), which lie beside the links'
transforms, and from the groups around the event control and the register
block (``g44``, ``g45``, ``g56``, ``g57``, ``g66``). The table gives what is left,
from the spare check of release 1.3 (``make check-spares-taken``). The reach is
the Manhattan distance from a placed standard cell to the nearest free spare
of the kind, at its worst over the core and on average.

========================  ======  =====  ====  =============  ============
Kind                      Placed  Taken  Free  Reach, worst   Reach, mean
========================  ======  =====  ====  =============  ============
``SDFHx1`` (LVT)          168     7      161   23.8 um        9.1 um
``INVx2`` (LVT)           168     18     150   31.8 um        9.8 um
``BUFx4`` (LVT)           84      10     74    66.6 um        12.3 um
``HB1xp67`` (LVT)         100     12     88    34.2 um        10.3 um
``NAND2x1`` (LVT)         168     10     158   28.1 um        9.2 um
``NOR2x1`` (LVT)          168     4      164   24.3 um        8.9 um
``AOI22x1`` (LVT)         84      14     70    48.2 um        11.7 um
``OAI22x1`` (LVT)         84      10     74    50.3 um        11.0 um
``AO221x1`` (LVT)         84      13     71    83.6 um        13.8 um
``XOR2x1`` (LVT)          84      0      84    22.6 um        9.2 um
``SDFHx2`` (SLVT, late)   16      5      11    200.2 um       86.3 um
``NOR2x2`` (SLVT, late)   32      3      29    195.4 um       76.4 um
``INVx2`` (SLVT, late)    32      11     21    197.0 um       79.4 um
``AO221x2`` (SLVT, late)  32      11     21    194.4 um       78.1 um
``BUFx4`` (SLVT, late)    16      9      7     196.2 um       79.2 um
========================  ======  =====  ====  =============  ============

The late kinds stand only in the west band and beside the register block, so
their reach from the east of the core is large by design. The select gates
(``AOI22``, ``OAI22`` and ``AO221``) and the buffers are the kinds that a
further change near the links will run short of: the groups beside the links'
transforms have given up most of theirs, and the nearest free ones now lie
in the groups east and south of them.

Status
------

The clean rebuild of commit d07b80f passed the whole sign-off in both modes at
every corner (worst setup slack +23.6 ps at SS, worst hold slack +4.3 ps at
FF), with the static IR drop at 1.68% on ``VDD`` and 1.90% on ``VSS``, and the
project's own checks passed (record *Closure under the frozen limits*). The
equivalence checks of sign-off pass on the routed netlist. The equivalence
checker proves the synthesized netlist equal to the RTL and every layout stage
equal to the one before, except the register copies of the clone stage, where
it gives no answer. Open tools prove those copies and the whole routed netlist
against the synthesized one.

Release 1.0 is commit 42628ab, whose layout is the same as that of commit
d07b80f. Its release run passed the whole sign-off with the release bars
(``SIGNOFF PASS``) and the project's own checks (record *Release 1.0*).

Release 1.1 (commit 121e383) adds the ``LINK_ENABLE`` register as a change on
the routed layout of release 1.0, and release 1.2 (commit d1cf1ce) places
1,488 spare cells in 84 groups into the routed layout of release 1.1 and
changes no function. The release run of commit d1cf1ce rebuilt the three
releases from a clean clone and passed the whole sign-off of each with the
release bars (``SIGNOFF PASS``) and the project's own checks: for release 1.2,
worst setup slack +23.4 ps at SS, worst hold slack +2.9 ps at FF, static IR
drop 1.68% on ``VDD`` and 1.90% on ``VSS``, and every placed cell within
22.0 um of a complete spare group (record *Release 1.2*). Its ports, pins and
outline are those of release 1.0, and its timing models were compared with
flat timing of the routed block in the same run, every figure within 5 ps.

Release 1.3 (commit aa88a44, tag v1.3) adds ``LAYER_ENABLE`` from the spare
cells of release 1.2, with its ports, pins, outline, placement, base layers
and power layers those of release 1.2. The release run of commit aa88a44
rebuilt all four releases and signed off releases 1.0, 1.1 and 1.2
(``SIGNOFF PASS``). Release 1.3's sign-off passed 30 checks and failed equiv,
where sign-off leaves bits of bank 2's drop counter undecided (a fault of the
tool, listed in ``signoff/pending``), so release 1.3 is not signed off; the
equivalence checker and the project's open-tool pairing of the routed netlist
stand in and passed in the same run, as did every own check (record
*Release 1.3*). Worst setup slack +22.1 ps at SS and worst hold slack +2.9 ps
at FF, static IR drop 1.68% on ``VDD`` and 1.90% on ``VSS``, 87.8 mW.

Release 1.4 moves the entry into reset onto a clock edge, as a change on the
routed layout of release 1.3 that adds 14 cells and removes 6, with its
ports, pins, outline, placement and clock tree those of release 1.3 but for
the new registers and the removed cells. Its recorded whole sign-off (commit
803a43c) passed 29 checks, with worst setup slack +22.2 ps at SS, worst hold
slack +2.9 ps at FF, static IR drop 1.68% on ``VDD`` and 1.90% on ``VSS`` and
87.7 mW, and left equiv open, where sign-off leaves bits of the banks' drop
counters undecided (a fault of the tool, listed in ``signoff/pending``), so
release 1.4 is not signed off; the equivalence checker and the project's
open-tool pairing of the routed netlist stand in (record *Release 1.4*). The
release bars on commit 36b8951 (tag v1.4) ended ``SIGNOFF FAIL`` on that
item alone.

Release 1.5 takes the AXI side into reset at the second ``axi_clk`` edge after
``axi_rst_n`` falls (Resets), as a change on the routed layout of release 1.4
that removes the AXI synchronizer's second clocked flop and its inverter and
adds no cell. Its ports, pins, outline, placement and clock tree are those of
release 1.4 but for the removed cells, and the ``axi_clk`` scan chain is one
flop shorter (Scan chains). Its recorded whole sign-off (commit b9514b3)
passed 29 checks, with worst setup slack +22.1 ps at SS, worst hold slack
+2.9 ps at FF, static IR drop 1.68% on ``VDD`` and 1.90% on ``VSS`` and
87.9 mW, and left equiv open on the same kind of undecided drop-counter bits
as releases 1.3 and 1.4, so release 1.5 is not signed off; the equivalence
checker and the project's open-tool pairing of the routed netlist stand in
(record *Release 1.5*). The hand-off views are those of release 1.5, in
``build/eco5/views``, written by the same scripts, each corner in a session
of its own, and its timing models were compared with flat timing of the
routed block, every figure within 5 ps.
