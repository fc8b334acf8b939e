Change record: LINK_ENABLE on the routed layout
===============================================

Release 1.1 adds ``LINK_ENABLE`` as a change on the final routed database of
release 1.0 (``build/layout/11_eco.odb``). The figures below come from
``make eco eco-paths`` at 8 layout threads, and the same stages ran again in
the release run (``runs/release_1_1.rst``) with the same figures.

Method
------

The change's script (``eco/link_enable.tcl``) was written by hand from the
patched RTL. It reads only flop outputs and input ports after their port
buffers, so it needs no name of a gate or net of synthesis. The patched RTL
was synthesized again, and sign-off's equivalence check proves the changed
routed netlist equal to that synthesis register by register (next
states, clocks and resets), which is the proof that the hand-made patch is
the RTL's.

A first trial formed the accept once, beside ``htf_event_ctl``, and placed
the gates on the port valid at the mean place of their pins. The stub valid
and overflow count paths of link 0 then missed setup by 135 ps at SS, since
the accept took four gates and 45 um of wire to reach the gated valid. With
the accept formed at each link and the gates beside the port register the
miss before repair fell to 62.5 ps, which the repair closed with 38 buffers.
A second trial formed the accept in both polarities at each link from the
two flops, which left ``u_event_ctl.gap_done`` with 27 sinks against the
clone limit of 24. One gate a link now reads the flops, and an inverter gives
the other polarity.

Cells and wires
---------------

=============================  ==========  ====================================
Change                         Cells       Share of the 96,142 cells
=============================  ==========  ====================================
added, logic of the change     63          0.066% (55 gates and 8 flops)
added, buffers of the repair   38          0.040%
removed                        0           0
resized                        0           0
moved                          0           0
fillers removed / added        623 / 232   given way to the new cells
=============================  ==========  ====================================

The fillers are laid again by place after the change, so 281 of them that
stand where they stood now hold another filler cell. Every standard cell that
the change does not touch keeps its place and orientation, and the macros,
pins, power grid and clock tree are as they were (sign-off's frozen check on
the release 1.0 DEF: ports, pins, pin order, outline, placement and clock
tree, with the eight new registers listed as new sinks). 217 nets were routed
again, and the wire length grew from 650,528 to 652,706 um (+0.33%). The
incremental global route left no new overflow, and detailed routing ended
with 0 violations.

Clock and scan
--------------

=========================================  ==========================  ============================
Registers                                  Clock leaf                  Scan
=========================================  ==========================  ============================
``u_csr.cfg_link_enable[3:0]``             ``clknet_leaf_4_axi_clk``   chain 15, in one run
``g_link[0..3].u_link_in.event_enable``    ``clknet_leaf_52_clk``      chains 3, 0, 7 and 11
=========================================  ==========================  ============================

Both leaves are traced to their clock port through buffers alone. The
``clk`` chains were 912 or 913 flops long, and the four shortest took one flop
each, so every ``clk`` chain now holds 913. The axi_clk chain holds 147.

Timing of the moved paths
-------------------------

The stage lists every endpoint after a new cell, after a driver that gained
loads and on a clock leaf that gained sinks (4,083 endpoints, 4,024 of them in
release 1.0), and times them with extracted parasitics on each saved database
(``eco/path_timing.tcl``).

==========================  ================  ================  ======================
Database                    Setup, SS (ps)    Hold, FF (ps)     Whole design, SS / FF
==========================  ================  ================  ======================
release 1.0                 +16.5             +9.5              +16.6 / +4.8
after the change            -62.5             +5.1              -62.5 / +4.8
after the repair            +15.8             +5.2              +15.1 / +4.8
==========================  ================  ================  ======================

These are the flow's own figures, which read 7 ps under sign-off's setup slack
on release 1.0. The repair ran first with every standing cell held, then with
swaps of a like footprint allowed, which it did not need, then hold with a
3 ps margin at FF for the ends that miss it, of which there were none. Its
setup margin of 15 ps kept the changed paths clear of the flow's error.

Layers that changed
-------------------

``make eco-layers`` compares the GDS of release 1.0 and 1.1 layer by layer
(``scripts/compare_gds_layers.py``, an XOR of each flattened layer). The cells
column counts the placed cells of each DEF that overlap the difference: in
1.1 the new cells and the fillers laid again, in 1.0 the fillers that gave
way.

===========================================  ================  ===============  ==============
Layers                                       XOR area (um2)    Cells, 1.1       Cells, 1.0
===========================================  ================  ===============  ==============
GCut, Active, LIG, LISD, SDT                 0.36 to 4.14      101              343 to 430
GATE                                         0.0025            0                0
SLVT, LVT (threshold implants)               13.2, 7.0         345, 125         468, 249
V0, M1                                       0.53, 2.83        788, 101         1,086, 430
M2 to M7, V1 to V6                           0.21 to 33.4      196 to 3,566     233 to 3,634
pin labels of M1, M2, well and substrate     labels only       8 to 926         21 to 1,235
V7, M8, V8, M9, Nselect, Pselect, fin, well  no difference     0                0
===========================================  ================  ===============  ==============

26 of the 43 layers differ. The base layers of the cells (Active, gate cut,
local interconnect, threshold implants) changed, because release 1.0 has no
spare cells and the 101 new cells were placed in the room of fillers.
The power grid above M7 and the outline did not change. A change that must
stay on the metal layers needs spare cells (or fillers that can be swapped for
gate-array cells) placed before the layout is released, and would then touch
only the via and metal layers from V0 up.

What was not done
-----------------

The patch was written by hand. A netlist update by the place-and-route tool
from the new synthesis was tried once on the release 1.0 database: it put
back the flops of synthesis in place of 13,502 scan flops, removed the 332
register copies and rewired 1,614 register inputs, so it was not used.
