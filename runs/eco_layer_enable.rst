Change record: LAYER_ENABLE from spare cells
============================================

Release 1.3 adds ``LAYER_ENABLE`` as a change on the final routed database of
release 1.2 (``build/eco2/layout/12_spare_cells.odb``), made from its spare
cells alone: no cell is added, removed, moved or resized, no filler is laid
again, and every layer below V0 and the power layers M8, V8 and M9 stay as
released. The change is ``eco/layer_enable.tcl`` with the procedures of
``eco/layer_procs.tcl`` and of release 1.2 (``eco/spare_procs.tcl``). Its
figures come from ``make layer layer-own-checks layer-equiv layer-paths`` at 8
layout threads and from the whole sign-off
``signoff run signoff/htf_sector_eco3.toml --record`` on commit b14428a, whose
figures are in ``runs/signoff.csv``.

Method
------

The script finds each net that the change reads by structure: the AXI inputs
after their port buffers, the nets of release 1.1's register logic
(``eco1_write_high_out`` and the like), the accept as the AND2 of the sync and
gap flops' outputs after their inverters, and each link's layer field as the
D net of its ``t1_layer`` bits. Every gate takes the nearest free spare that
can form it, its unused inputs go to the ties of its own group, and the nets
whose pins changed are routed again by an incremental global and detailed
route.

The select by layer is built from 2-to-1 select gates (``AOI22``, ``OAI22``
or ``AO221``), whichever free one stands nearest, and the sense that each
gives is followed to the recode, which is an OR of the field bit with the
layer's complement or a NAND of the field bit's complement with the layer's
bit. The links take their select gates a level at a time, the pair of select
and spare that stand nearest first, so that no link is left with the far
spares.

Attempts
--------

The plan put the accept at the last gate: each link selects the register's
bit and the copy's bit by layer in two 6-to-1 selects, and the recode takes the
accept with both. The setup figures are the flow's, at SS over the whole
design, with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 8 58 12 12

   * - Run
     - Change from the run before
     - Setup SS (ps)
     - Hold FF (ps)
   * - 1a
     - The plan's form, each gate the nearest spare of a fixed form to its
       link's point, the register and copy at the register block and the
       event control
     - -326.1
     - +4.7
   * - 1b
     - Select gates of either sense, the register and copy among the links,
       the read data of bits 3:0 through release 1.1's gate
     - -18.6
     - +4.8
   * - 1c
     - The SLVT ``AO221`` kept for the recode, the links' accept complement
       from a second inverter
     - -147.6
     - +4.7
   * - 2a
     - One select a link, of the event's register, which is the copy's next
       state (``evt_accept ? LAYER_ENABLE : copy``, one ``AOI22`` a bit); the
       accept enters that gate and not the last one
     - -16.8
     - +4.8
   * - 2b
     - The register, the copy and their gates beside the accept, a spare
       buffer for each bit of the event's register among the links
     - -68.5
     - -50.6
   * - 2c
     - Each level of select gates taken nearest pair first, the accept's
       complement from the accept gate's two inputs
     - -27.3
     - -50.7
   * - 2d
     - Each copy stitched ahead of a flop on its own clock leaf
     - -27.1
     - -50.7
   * - 3
     - The taken flops on the nearest leaf that drives flops alone
     - +10.0
     - +4.8
   * - 1d
     - The plan's form again, with the allocation and leaves of run 3
     - -151.5
     - +4.8

Runs 1a to 1c and 1d missed because the plan's form needs 40 select gates and
24 buffers around the links' transforms, where the twelve groups within about
25 um of them hold 36 select gates and 24 buffers, so the last selects of each
link came from groups 30 to 40 um away (run 1d: a field buffer 32 um from its
driver, and selects in ``g54``, ``g44`` and ``g34``). One select a link halves
the select gates, at the price of the accept entering the copy's next-state
gate, four gates ahead of the recode. Runs 2b to 2d missed hold at FF by
51 ps on the copies' scan links, because the nearest ungated leaf of ``clk``
to the event control (``clkbuf_leaf_4_clk``) also feeds clock gates and
arrives over 100 ps before the leaves of the flops. The setup misses of
runs 2c and 2d were on the scan enable of a copy on that leaf. Taken flops now join the
nearest leaf that drives flops alone.

Cells and wires
---------------

The change took 137 spares from 18 groups and added, removed, moved or resized
no cell (sign-off's frozen check: ``cells_added`` 0, ``cells_removed`` 0,
``cells_moved`` 0, ``cells_resized`` 0, ``nets_rerouted`` 278 against the goal
of 400). The wires grew from 653,791 to 658,898 um (0.8%), more than release
1.1's 0.3%, because each select gate is a spare in a group up to 20 um from its
link.

==========================  =====  =====================================================
Part                        Cells  Spares
==========================  =====  =====================================================
register and its read back  30     6 ``SDFHx1``, 6 ``AO221`` next states, 12 inverters,
                                   and 6 ``AO221`` into the read data (4 as ``AO22``
                                   into release 1.1's gate, 2 as ``AO21``)
decode, write and read      23     ``NAND2``, ``NOR2`` and inverters, with the two
                                   response gates of each
accept and event register   20     1 ``BUFx4`` on the accept, 1 ``NAND2`` for its
                                   complement, 6 ``SDFHx2`` and ``SDFHx1``, 6 ``AOI22``
                                   and 6 buffers to the links
selects and recode          52     12 field buffers, 12 inverters, 20 select gates
                                   and 8 recode gates over the four links
scan links                  12     12 ``HB1xp67``
==========================  =====  =====================================================

Clock and scan
--------------

==========================================  ================================  ============================
Registers                                   Clock leaf                        Scan
==========================================  ================================  ============================
``u_csr.cfg_layer_enable[5:0]``             ``clknet_leaf_3_axi_clk``,        chain 15 (153 flops)
                                            ``clknet_leaf_4_axi_clk``
``u_event_ctl.layer_enable_copy[5:0]``      ``clknet_leaf_51_clk``, ``52``,   chains 1, 2, 3, 4, 7 and 11
                                            ``54`` and ``152``                (914 flops each)
==========================================  ================================  ============================

Each leaf drives flops alone and is traced to its clock port through buffers
alone. The other nine ``clk`` chains hold 913 flops. At SS the 13,723 sinks of
``clk`` arrive from 297.1 to 324.6 ps (27.5 ps of skew, as in release 1.2) and
the 157 sinks of ``axi_clk`` from 291.6 to 298.5 ps (6.9 ps, from 3.8 ps), both
within the targets of 250 to 380 ps and 60 ps. The clone check finds no
register with more than 24 sinks.

Timing
------

The stage lists 3,758 endpoints after a taken cell, after a driver that gained
loads and on a leaf that gained sinks, and ``make layer-paths`` times them with
extracted parasitics on release 1.2's database and after the change.

==========================  ================  ================  ======================
Database                    Setup, SS (ps)    Hold, FF (ps)     Whole design, SS / FF
==========================  ================  ================  ======================
release 1.2                 +15.7             +5.2              +15.1 / +4.8
after the change            +12.2             +4.9              +12.2 / +4.8
==========================  ================  ================  ======================

Sign-off read +22.1 ps of setup at SS and +2.9 ps of hold at FF over the whole
design, against +23.4 ps and +2.9 ps for release 1.2. The stage report gives
``t1_`` at 96.6%, 97.8%, 96.5% and 97.5% for links 0 to 3, against 96.5% to 97.4%
before: the worst ``t1_`` paths of links 1 and 3 now run from the sync flop
through the event's register and the select to ``t1_layer``. The drop is
1.90% at most and the power 87.8 mW.

Layers
------

``make layer-layers`` compares the GDS of release 1.3 with that of release 1.2
layer by layer. Only M2 to M7 and V1 to V6 differ (12 of 43 layers, XOR areas
of 0.3 to 63.5 um2). No layer below V0, V0 and M1 included, and none of M8, V8
and M9 differs. The same comparison refuses release 1.2 against release 1.1,
where the well and substrate pins, GCut, Active, LIG, LISD, SDT, SLVT and LVT
differ.

Equivalence
-----------

The equivalence checker proves the patched RTL equal to its synthesis, and the
open-tool pairing (``make layer-equiv``) proves the routed netlist of release
1.3 equal to that synthesis in 411 s: 13,528 registers paired by name, 332
clones, 172 spare flops left out, and the 12 taken flops by the map of the
change, the six copies storing the complement of their register. Swapping two
entries of the map is refused.

Sign-off's equiv check passes every item but the next state of registers,
where bits of bank 2's drop counter stay undecided: 16 bits when its proof
reaches the time-out, and bits 1 to 4 at the proof's conflict limit with
patience 4 and 10. That counter's logic in the routed netlist equals release
1.2's gate for gate, and release 1.2's equiv passed against release 1.1's
synthesis. Eight further syntheses of the patched RTL (another encoding of the
register decode, operators built as those of release 1.0 or 1.1, fewer
rewrites, medium effort, three seeds) left 4 to 19 bits undecided. The item is
open in ``signoff/pending`` as a fault of the tool, and the open-tool pairing
stands in.
