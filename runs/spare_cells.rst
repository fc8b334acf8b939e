Change record: spare cells on the routed layout
================================================

Release 1.2 places 84 groups of spare cells into the final routed database
of release 1.1 (``build/eco1/layout/11_eco.odb``), so that a later change can
be made on V0 and the layers above alone. It changes no function: the RTL,
tests and synthesis are those of release 1.1. The figures below come from
``make spare spare-own-checks spare-equiv`` at 8 layout threads and from the
whole sign-off ``signoff run signoff/htf_sector_eco2.toml --record`` on
commit 308120f (SIGNOFF PASS, 29 passed, 43 minutes), whose figures are in
``runs/signoff.csv``.

Method
------

The stage (``eco/spare_cells.tcl``) removes the fillers, locks every placed
cell, and puts each group's cells into the free sites nearest its point,
widest first, in the orientation of their row. Points lie on an 18 um grid
over the core. A point on a register file or its halo moves 2 um beyond the
nearest side if that is within 9 um and on rows. Each point then moves by up
to 3.6 um to where a 6 by 3 um box holds the most free sites. The tie nets
are routed by an incremental global and detailed route, and the fillers are
laid again. The mix and its reasons are in the specification (Spare cells),
and the trial that set the late rows is *Trial of the spare mix*.

The first run of the stage had 72 groups on the grid alone, and the spare
check found 47 cells in the channels west of two south-row register files
26.3 um from a group. The points that fell on those register files' halos
now move beside them, which added 12 groups. The goal ``cells_added`` was set
from each counted plan before the stage was run with it (1,216, then 1,296
after the trial, then 1,488).

Before the goals were set, sign-off's slack, constrained, clocks, equiv and
structure checks ran on a trial database of the first stage
(``--only``, own ``--out``). Sign-off times a flop whose clock is tied to a
tie cell without complaint (constrained 19 of 19, clocks 16 of 16, slack
42 of 42, equiv 6 of 6), so the spare flops keep their clocks tied. The
structure check failed only on an allowance for constant outputs that
matched nothing, and the allowance was dropped.

Spares
------

=========================  =========  ======
Master                     Per group  Placed
=========================  =========  ======
``SDFHx1_ASAP7_75t_L``     2          168
``INVx2_ASAP7_75t_L``      2          168
``BUFx4_ASAP7_75t_L``      1          84
``HB1xp67_ASAP7_75t_L``    1 (2)      100
``NAND2x1_ASAP7_75t_L``    2          168
``NOR2x1_ASAP7_75t_L``     2          168
``AOI22x1_ASAP7_75t_L``    1          84
``OAI22x1_ASAP7_75t_L``    1          84
``AO221x1_ASAP7_75t_L``    1          84
``XOR2x1_ASAP7_75t_L``     1          84
``SDFHx2_ASAP7_75t_SL``    (1)        16
``NOR2x2_ASAP7_75t_SL``    (2)        32
``INVx2_ASAP7_75t_SL``     (2)        32
``AO221x2_ASAP7_75t_SL``   (2)        32
``BUFx4_ASAP7_75t_SL``     (1)        16
``TIELOx1_ASAP7_75t_L``    1          84
``TIEHIx1_ASAP7_75t_L``    1          84
total                      16 (25)    1,488
=========================  =========  ======

Counts in parentheses are those of the 16 late groups (g00, g09, g18, g19,
g30, g31, g42 to g45, g54 to g57, g66, g75). The spare check
(``make check-spares``) finds 84 complete groups with every spare free. The
farthest placed standard cell lies 22.0 um (Manhattan) from a complete group
(limit 25), and the widest group spans 5.1 by 3.0 um (limit 12). The 1,488
cells are 1.6% of the 93,325 placed standard cells.

Changes and timing
------------------

=================================  ==================  ==================
Figure                             Release 1.1         Release 1.2
=================================  ==================  ==================
cells added / removed              n/a                 1,488 / 0
cells moved / resized              n/a                 0 / 0
nets rerouted (sign-off)           n/a                 349 (goal 500)
wire length                        652,706 um          653,791 um
utilization (own check)            64.2%               64.8%
setup slack, func, SS (sign-off)   +23.5 ps            +23.4 ps
hold slack, every mode and corner  +2.9 ps             +2.9 ps
static IR drop, VDD / VSS          1.68% / 1.90%       1.68% / 1.90%
power at the workload              87.7 mW             87.7 mW
DRC stock-class markers            52,557              52,143
``clk`` sinks, insertion at SS     296.6 to 324.5 ps   296.6 to 324.5 ps
=================================  ==================  ==================

The release 1.1 column is its release run. The stage's own estimate with
extracted parasitics gave setup +15.1 ps at SS and hold +4.8 ps at FF both
before and after the stage. The stage routed 170 nets, the 168 tie nets among them, and
the detailed route ended with 0 violations. Sign-off's frozen
check holds ports, pins, pin order, outline, placement, clock tree and logic
against the release 1.1 DEF, with the spares (``spare_*``) as the only
exception, 184 of them flops whose tied clocks it lists as changes to the
clock tree.

Excerpt of the sign-off log:

.. code-block:: text

    PASS  frozen       8 of 8 items passed, 282 s
            note: clock_tree: frozen.except allows 184 changes
            note: logic: frozen.except allows 184 changes
    PASS  equiv        6 of 6 items passed, 1522 s
    PASS  constrained  19 of 19 items passed, 1869 s
    PASS  clocks       16 of 16 items passed, 1869 s
    PASS  ir           2 of 2 items passed, 2550 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS htf_sector_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks
----------

Every own check of release 1.0 passed on the layout with spares: floorplan
and scan targets, scan shift through all 16 chains in both simulators (clk
chains of 913, the ``axi_clk`` chain of 147), clock insertion and skew (184
spare flops with a tied clock left out), utilization and SLVT share (17.4%),
the clone record, the stage report, and the timing models against flat
timing. The routed netlist is proved equal to the synthesis of release 1.1 by
the open tools' pairing (184 spare registers left out, 13,516 registers
paired), and sign-off's equiv and rtl checks pass.

Layers
------

``make spare-layers`` compares the GDS of release 1.2 with that of release
1.1. Of 43 layers, 25 differ. The base layers (Active, GCut, LIG, LISD, SDT
and the threshold implants) differ over the 1,488 spare cells and the
filler sites that they took, and the fill was laid again. V0 to M7 differ
over the spare cells' pins and the tie wires. The well, fin, gate, select
layers and M8, M9 and their vias are unchanged. A change that takes these
spares can keep every layer below V0 as release 1.2 has it.

Still open
----------

The trial of the mix misses setup on release 1.1's accept path by 19.9 ps,
so a change of that kind on that path cannot be made from spares alone
(*Trial of the spare mix*). The IR drop and the power count the register
files at the specification's estimate, as for the earlier releases.
