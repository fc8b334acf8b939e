Trial of the spare mix
======================

Release 1.1's change (the ``LINK_ENABLE`` register, its write and read
decode, and the gate on each link's port valid) was made again on the
routed database of release 1.0 after the spare stage had placed its groups
there, using spare cells alone. No cell was added, moved or resized and no
threshold was swapped. Each gate of the change took the nearest free spare
that can form it, its tie connections were cut and its pins wired on metal,
and the inputs that a form leaves unused went to the tie cell of the other
level nearest to it. Each register took a spare scan flop, whose clock went
to the nearest leaf of the ungated tree of its clock and whose scan pins
joined the chain of that clock at its nearest flop. The trial is
``make spare-trial`` (``eco/spare_trial.tcl`` on the spare stage's database in
``build/spare_trial/layout``). It is a record of the mix, not a release.

Figures are the worst slack over the endpoints that the change can move
(after a new gate, after a driver that gained loads, and on a clock leaf
that gained sinks), setup at SS and hold at FF with extracted parasitics, as
the change record of release 1.1 gives them.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 54 12 12

   * - Run
     - Change from the run before
     - Setup SS (ps)
     - Hold FF (ps)
   * - 1.0
     - Release 1.0 with the spares placed, before the change
     - +16.5
     - +6.2
   * - 1
     - Gates in the forms of the spare kinds (OR5 as NOR2 and NAND2
       trees, AND2 as NOR2 of complements), each taken near the response
       flops or the port register of its link
     - -118.5
     - -0.5
   * - 2
     - Register bits beside the link that they gate, a spare hold buffer on
       each new scan link, and the read data in one AO221 beside its flop
     - -48.9
     - -0.1
   * - 3
     - Each new flop joins the nearest flop of its clock's chains, the port
       register's scan link is buffered, the reset inverters stand beside
       their flops, and a link's logic gathers where its port gate stands
     - -39.8
     - +7.2
   * - 4
     - Mix corrected (below), and the enable's next state through a spare
       delay cell
     - -22.7
     - +7.0
   * - 5a
     - Loads of the port gate split over two gates (rejected)
     - -91.6
     - +6.7
   * - 5b
     - One accept beside the event control flops, shared by the links
       (rejected)
     - -105.8
     - +7.0
   * - 6
     - Run 4, with each group placed at the roomiest point within 3.6 um of
       its grid point
     - -20.7
     - +6.6
   * - final
     - Run 6, with grid points on a register file's halo moved beside it
       (84 groups in place of 72, for the reach)
     - -19.9
     - +6.6

Run 1 failed on loads and distance, not on logic depth. The enable flop's
output carried 35 fF (202 ps clock to output), because its scan link ran to
the nearest flop of the shortest chain far across the block, and the port
gate was an LVT AO221x1. The read data took two gates where the release 1.0
path had 66 ps left. Run 3's worst path was the core reset flop, whose
output gained a wire of about 100 um to an inverter beside the links. The
reset inverters now stand beside their flops and only the recomputed reset
travels.

Run 3 showed that two late groups (g48 and g49) serve all four port
registers, so links 2 and 3 took LVT AO221x1 gates, and that the new flops
(SDFHx1, LVT) launched into the port gate 50 ps slower than the port
register (SDFHx2, SLVT) that they stand beside. The mix was corrected from
that path: each late group carries two each of the SLVT NOR2x2, INVx2 and
AO221x2, one SLVT SDFHx2 and a second hold buffer. The count went from
1,216 to 1,296 cells, and the spare stage's goal was set to the new count
before the stage of release 1.2 was run again.

Worst path
----------

The final run misses setup at SS by 19.9 ps on two endpoints (total
-27.5 ps), the overflow counter of link 0. The path is the accept:

.. code-block:: text

     Cap  Delay  Time   Description
    21.0   71.1  399.2  u_event_ctl.gap_done/QN (SDFHx4, SLVT)
     3.3   32.2  431.4  spare_g54_NOR2x2_0/Y (accept, SLVT)
     2.1   14.1  445.5  spare_g54_INVx2_2/Y (accept_n, SLVT)
    12.4   55.8  501.3  spare_g54_AO221x2_1/Y (port gate, SLVT)
                        ... release 1.0 logic to the counter

The sync and gap flops stand at about (49, 86) um and the port registers at
(15 to 28, 100) um, so four accept gates 30 to 40 um away load the gap
flop with 21.0 fF (the sync flop likewise), and the port gate drives the
port register's three loads from a spare 7.4 um from the register. Release 1.1 closed the same path (a
62.5 ps miss) with 38 repair buffers, which a metal-only change cannot add.
Sharing one accept (run 5b) or splitting the port gate's loads (run 5a) made
it worse. Hold at FF is met on every endpoint (+6.6 ps).

Other figures of the final run: 99 spares taken (17 NOR2x1, 16 HB1xp67,
14 NAND2x1, 9 INVx2, 8 NOR2x2 SLVT, 8 AO221x2 SLVT, 7 AOI22x1, 5 INVx2
SLVT, 4 SDFHx2 SLVT, 4 SDFHx1, 4 AO221x1, 3 OAI22x1), 0 cells added, moved,
removed or resized, no filler laid again, 188 nets routed again, 0 router
violations. The ``clk`` chains end at 913 and 914 and the ``axi_clk`` chain
at 147, since each flop joins its nearest chain. The ``clk`` sinks spread by
27.4 ps at SS.

Still open
----------

The trial misses setup by 19.9 ps, so the mix is not shown to carry a change
of release 1.1's kind on the accept path without a buffer. A change on that
path would need more than spare gates, such as an accept registered at each
link, which is a change of function and was not tried. Sign-off was not run on the trial database, and its equivalence was
not checked. The spare flops keep their spare names, so the register pairing
of a change by name will need a rename list.
