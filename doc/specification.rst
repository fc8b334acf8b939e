Specification of the HTF sector processor
=========================================

``htf_sector`` is the Hough-transform track finder of one sector of the
Level-1 track trigger. Each event brings up to 64 stubs on each of four stub
links from the stub router on the west edge. Every stub votes into an array of
``NUM_COLUMNS`` q/pT columns by 32 phi rows. After the event, every cell that
holds stubs on at least the programmed number of layers is sent east to the
Kalman fitter as a track candidate, followed by its stubs. The block is one
flat hard macro in ASAP7, closed at 709 ps at the SS corner (0.63 V, 100 C).

What is seen at the ports and registers is given in the interface document
(*Interface of the HTF sector processor*). This document gives the structure,
the pipeline, the floorplan and clocking, and the sizes and margins derived
from them.

Units
-----

===================  ==================  ===============================================================
Unit                 Copies              Function
===================  ==================  ===============================================================
``htf_link_in``      4                   port registers, stub index, stub store write, overflow count
``htf_transform``    4                   constant select, phi step and bend products, column window
``htf_column``       ``NUM_COLUMNS``     phi at the column's two edges for each link, row bins, requests
``htf_bank_queue``   ``NUM_BANKS``       ordered accept or drop of up to 16 requests a cycle, queue,
                                         touched bits, bank write
``htf_readout``      1                   bank scanners, threshold and duplicate test, candidate walk,
                                         stub fetch, fitter words, 48-candidate limit
``htf_event_ctl``    1                   sync check, event number and parity, configuration copies,
                                         drain timer, readout start
``htf_axi_slave``    1                   AXI4-Lite protocol on ``axi_clk``
``htf_csr``          1                   configuration registers, counter clear strobes, read mux
``htf_sat_counter``  22 (at 32 columns)  16-bit saturating counter with clear
``htf_rf128x64``     ``NUM_BANKS`` + 4   wrapper of the 128 x 64 register file macro
``htf_clock_gate``   per gated unit      wrapper of the integrated clock gate with test enable
``htf_reset_sync``   3                   two-flop reset synchronizer
===================  ==================  ===============================================================

The memories are the ``NUM_BANKS`` accumulator banks (``u_bank_ram``) and the four stub
stores (``u_stub_ram``), all ``fakeregfile_128x64`` behind ``htf_rf128x64``.
Both ports of the macro run on ``clk``. The banks are written by their queues
and read by the readout, and the stub stores are written by the link units and
read by the readout. A write and a read in one cycle always address different
halves.

=============  ===============================  ==================================
Memory         Address                          Word
=============  ===============================  ==================================
bank ``k``     6 parity, 5 column bit, 4:0 row  cell word (interface document)
stub store i   6 parity, 5:0 stub index         stub word, bits 63:51 written as 0
=============  ===============================  ==================================

Pipeline
--------

A stub presented in cycle ``n`` moves through these registers. Stage registers
of the transform and column units carry their stage prefix in their names
(``t1_``, ``t2_``, ``c1_``), and the stage report finds them by it.

=====  ==========================  ===================================================
Edge   Registers loaded            Logic in the cycle before
=====  ==========================  ===================================================
n      port registers              none (stub word, valid, sync)
n+1    ``t1_`` (transform)         sync acceptance, stub index, constant select by layer,
                                   partial products of ``r * 3277`` and ``bend * bend_scale``
n+2    ``t2_`` (transform)         product sums, step, window centre, first and last column,
                                   clip; these are the broadcast registers
n+3    ``c1_`` (column)            broadcast wire, ``phi + (e - NUM_COLUMNS/2) * step`` for
                                   both edges, row bins, range and window test
n+4    queue entries               ordered accept of up to 16 requests, drop count
n+5    bank write registers        head entry, touched bit, word and mask
n+6    bank                        the bank stores the first write of the stub
n+9    bank                        the bank stores the fourth write of the stub to one bank
=====  ==========================  ===================================================

The transform latency, from the stub at the port to the edge at which the bank
stores its last write, is therefore 10 cycles (edges ``n`` to ``n+9``) for the
worst stub, against the specification's 15.

The arithmetic stages are ``t1_``, ``t2_`` and ``c1_``. Each must use between 55%
and 100% of the period in the stage report (period minus the worst slack into
the stage, over the period).

The broadcast registers ``t2_`` drive ``NUM_COLUMNS`` column units spread over
the width of the core. The clone stage copies them next to their sinks after
global placement, and the wire from the west band to the last column is
budgeted inside the ``c1_`` stage.

Arithmetic
----------

The constants, from the interface document, are ``K = 3277``, the folded
offset ``2048 * 3277 = 6711296``, the step shift 12, the row width 2048
(shift 11) and the window shift 9.

=================  ======  =========================================
Quantity           Width   Range
=================  ======  =========================================
``r * 3277``       24      0 to 13419315
``step``           12      -1639 to 1637
``bend * scale``   16      -32736 to 31713
window centre      8       -48 to 77 at 32 columns
``phi_e``          17      -58992 to 58991 at 32 columns
``row``            6       -13 to 44, written only within 0 to 31
=================  ======  =========================================

Because ``|step|`` is below the row width, the rows at the two edges of a
column differ by at most one, and each column needs one or two writes.

Unit interfaces
---------------

All signals are on ``clk`` unless stated. Arrays are indexed by link (0 to 3),
layer (0 to 5) or bank (0 to ``NUM_BANKS - 1``).

``htf_event_ctl``

=====================  ===  ==============================================================
Signal                 Dir  Meaning
=====================  ===  ==============================================================
``stub_sync``          in   the port
``cfg_threshold``      in   3 bits, from ``htf_csr`` on ``axi_clk``
``cfg_bend_scale``     in   6 x 10 bits, from ``htf_csr``
``cfg_bend_tol``       in   6 x 3 bits, from ``htf_csr``
``sync_error_clear``   in   clear strobe, from ``htf_csr``
``evt_accept``         out  in cycle ``n+1``: the sync in the port register is accepted
``evt_open``           out  in cycle ``n+1``: an event is open for the stubs in the port registers
``evt_parity``         out  in cycle ``n+1``: parity of that event
``fill_bend_scale``    out  6 x 10, constants of that event (the ``htf_csr`` values when ``evt_accept``)
``fill_bend_tol``      out  6 x 3, as above
``cfg_layer_enable``   in   release 1.3, 6 bits of ``LAYER_ENABLE``, from ``htf_csr`` on ``axi_clk``
``fill_layer_enable``  out  release 1.3, 6 bits, that event's ``LAYER_ENABLE`` (``cfg_layer_enable`` when ``evt_accept``)
``rd_start``           out  one-cycle pulse, ``DRAIN_CYCLES`` after an accepted sync closes an event
``rd_parity``          out  parity of the event to read, held from ``rd_start`` on
``rd_event``           out  16 bits, its event number, held
``rd_threshold``       out  3 bits, its threshold, held
``sync_error_count``   out  16 bits
=====================  ===  ==============================================================

``htf_link_in`` (parameter ``LINK``)

=====================  ===  ==============================================================
Signal                 Dir  Meaning
=====================  ===  ==============================================================
``stub_data``          in   64 bits, the port
``stub_valid``         in   the port
``evt_accept``         in   from ``htf_event_ctl``
``evt_open``           in
``evt_parity``         in
``overflow_clear``     in   clear strobe, from ``htf_csr``
``link_enable``        in   release 1.1, the link's bit of ``LINK_ENABLE``, from ``htf_csr`` on ``axi_clk``
``store_wr_en``        out  stub store write, registered at edge ``n+1``
``store_wr_addr``      out  7 bits
``store_wr_data``      out  64 bits
``lk_valid``           out  in cycle ``n+1``: the stub in the port register is accepted
``lk_data``            out  51 bits, the port register's bits 50:0
``lk_pointer``         out  8 bits, link and stub index
``lk_parity``          out
``overflow_seen``      out  2 bits, one for each parity: a stub of that event was dropped
``overflow_count``     out  16 bits
=====================  ===  ==============================================================

``htf_transform``

=====================  ===  ==============================================================
Signal                 Dir  Meaning
=====================  ===  ==============================================================
``lk_valid`` and the   in   from ``htf_link_in``, taken into ``t1_`` at edge ``n+1``
rest of ``lk_*``
``fill_bend_scale``    in   from ``htf_event_ctl``
``fill_bend_tol``      in
``fill_layer_enable``  in   release 1.3, from ``htf_event_ctl``
``bc_valid``           out  ``t2_`` register: the stub votes (layer below 6, window not empty)
``bc_parity``          out  ``t2_``
``bc_layer``           out  ``t2_``, 3 bits
``bc_pointer``         out  ``t2_``, 8 bits
``bc_phi``             out  ``t2_``, 16 bits signed
``bc_step``            out  ``t2_``, 12 bits signed
``bc_first``           out  ``t2_``, 5 bits, first column of the window
``bc_last``            out  ``t2_``, 5 bits, last column of the window
=====================  ===  ==============================================================

``htf_column`` (parameter ``COLUMN``), for each link ``l``, all ``c1_``
registers:

=====================  ===  ==============================================================
Signal                 Dir  Meaning
=====================  ===  ==============================================================
``bc_*``               in   the four transforms' broadcast registers
``req_lo_valid``       out  4 bits: write the lower row
``req_hi_valid``       out  4 bits: write the upper row (only when it differs)
``req_row_lo``         out  4 x 5 bits
``req_row_hi``         out  4 x 5 bits
``req_layer``          out  4 x 3 bits
``req_pointer``        out  4 x 8 bits
``req_parity``         out  4 bits
=====================  ===  ==============================================================

``htf_bank_queue`` (parameter ``BANK``)

=====================  ===  ==============================================================
Signal                 Dir  Meaning
=====================  ===  ==============================================================
``req_*``              in   from columns ``2k`` (column bit 0) and ``2k+1`` (column bit 1)
``evt_accept``         in   with ``evt_parity``: clear that half's touched bits and drop flag
``evt_parity``         in
``drop_clear``         in   clear strobe, from ``htf_csr``
``bank_wr_en``         out  bank write, registered at edge ``n+5``
``bank_wr_addr``       out  7 bits
``bank_wr_data``       out  64 bits
``bank_wr_mask``       out  64 bits
``touched``            out  128 bits, by bank address
``drop_seen``          out  2 bits, one for each parity
``drop_count``         out  16 bits
=====================  ===  ==============================================================

``htf_readout``

=======================  ===  ==============================================================
Signal                   Dir  Meaning
=======================  ===  ==============================================================
``rd_start``             in   from ``htf_event_ctl``, with ``rd_parity``, ``rd_event``,
                              ``rd_threshold``
``touched``              in   ``NUM_BANKS`` x 128
``drop_seen``            in   ``NUM_BANKS`` x 2
``overflow_seen``        in   4 x 2
``bank_rd_en``           out  ``NUM_BANKS``, bank reads
``bank_rd_addr``         out  ``NUM_BANKS`` x 7
``bank_rd_data``         in   ``NUM_BANKS`` x 64, one cycle after the read
``store_rd_en``          out  4, stub store reads
``store_rd_addr``        out  4 x 7
``store_rd_data``        in   4 x 64
``cand_clear``           in   clear strobe, from ``htf_csr``
``trk_data``             out  the port, registered
``trk_valid``            out  the port, registered
``cand_overflow_count``  out  16 bits
=======================  ===  ==============================================================

``htf_axi_slave`` and ``htf_csr`` are on ``axi_clk``. The slave turns the AXI
handshakes into one register write strobe and one register read strobe with
their addresses, and ``htf_csr`` answers with the data and the error flag in
the same cycle. ``htf_csr`` holds the configuration registers, drives one
clear strobe for each counter (high for exactly one ``axi_clk`` cycle, reset
to 0), and reads the counters, which are ``clk`` registers.

Readout
-------

The readout is done in two passes. In the first pass every bank scanner reads
its 64 cells of the event's half without stopping, column ``2k`` rows 0 to 31
and then column ``2k+1``, tests the touched bit, the threshold and the
duplicate rule, and sets a 64-bit candidate flag register. Each scanner also
counts its flags, and the sum over the banks is the event's number of
candidates found. In the second pass the readout walks the flags in bank
order and bit order (the interface's column and row order), reads each flagged
word again from its bank, and sends the header and, one word a cycle, the
stub words read from the stub stores. The next flagged word is read while the
current candidate's stubs are sent, so words leave without gaps. After the
48th candidate the walk stops and the trailer is sent.

The bound follows from the passes: ``DRAIN_CYCLES`` (32) to the start, 64
reads and a few cycles of pipeline for the first pass, and at most
``48 * 7 + 1 = 337`` words in the second. The interface states
``32 + 64 + 337 + 31 = 464`` cycles, which leaves 31 cycles for pipeline
fill at the starts of both passes.

Clocks and resets
-----------------

``axi_clk`` is ``clk`` divided by two at the source, with coinciding rising
edges. Every path between the two clocks is timed at one ``clk`` period (709
ps) and needs no synchronizer.

* Configuration registers (``axi_clk``) are read by ``htf_event_ctl``, in
  release 1.1 ``LINK_ENABLE`` by each ``htf_link_in``, and in release 1.3
  ``LAYER_ENABLE`` by each ``htf_transform``'s ``t1_layer``, at the edge after an
  accepted sync's port register edge. The value is stable for at
  least one ``clk`` cycle before that edge.
* Counter values (``clk``) are read by ``htf_csr`` at the read handshake. The
  read captures one consistent value.
* A counter clear is a strobe that ``htf_csr`` holds high for one ``axi_clk``
  cycle. The counter acts on its rising edge, seen as the strobe high and its
  ``clk`` copy low, so the clear acts exactly once, at the ``clk`` edge one
  cycle after the handshake. A toggle is not used, because a reset of the AXI
  side alone would return it to 0 and clear a counter that belongs to
  ``clk``. The strobe resets to 0, so an AXI reset clears nothing.

Each reset has a two-flop synchronizer of plain flops with asynchronous clear
behind ``htf_reset_sync``. All other registers reset synchronously. Valid
bits, counters, state machines, touched bits and configuration registers are
reset, and datapath registers are not. A third synchronizer brings ``rst_n``
onto ``axi_clk``, so that ``htf_csr`` knows when counter accesses must answer
SLVERR. In test mode the synchronizer outputs are forced inactive. Release
1.4 takes the resets from clocked stages instead (see Release 1.4), and
release 1.5 takes the AXI side's reset from the first of them (see Release
1.5).

Clock gates are instantiated through ``htf_clock_gate`` on the transform
pipelines, the column units, the bank queues and the readout, which are idle
for most of each event. Their test enable is ``test_mode``. In shift
(``scan_en`` high) the bank and stub store enables are held low.

Queue depth and drain delay
---------------------------

Each bank takes one write a cycle. A nominal event (64 stubs a link, spread
over the event at one stub every eight cycles or more on each link, with
random fields) brings each bank well under one request a cycle on average, and
bursts of up to 16 requests a cycle when the four links hit one bank at once.
A burst beyond a queue's free entries is dropped, counted and flagged, as the
interface's queue rule gives. The nominal workload can cause such drops when
the links present stubs in the same cycles, since a burst of 16 requests into
one bank cannot fit 8 entries. The workload run of the verification plan holds
a stub back instead, and sees no drop with queues of 8 entries.

The last request of an event enters its queue at edge ``s + 3``, where ``s``
is the cycle of the closing sync (stub presented in cycle ``s - 1``). It leaves
the queue at most 8 cycles later and is stored two edges after that, by edge
``s + 13``. The readout's first bank read follows ``rd_start``, which
``htf_event_ctl`` raises ``DRAIN_CYCLES`` (32) cycles after it accepted the
sync, so the drain has 19 cycles of margin.

Readout bound
-------------

=====================================  ======
Part                                   Cycles
=====================================  ======
drain delay D                          32
first pass, 64 reads                   64
second pass, 48 candidates of 7 words  336
trailer                                1
pipeline fill of both passes           31
**bound from the closing sync**        **464**
=====================================  ======

The next event can clear the half being read no earlier than 630 cycles after
the closing sync, so the readout ends with 166 cycles to spare.

Size
----

``NUM_COLUMNS`` is the even value from 14 to 32 whose synthesized cell count
(cells without buffers and ties) comes nearest 85,000. The counts of the
first full synthesis, on the RTL as it was before the choice, were these.

===========  ===========  ==========  ==========
Columns      Logic cells  Flops       Area um2
===========  ===========  ==========  ==========
14           35,051       7,152       8,176
20           47,961       9,271       10,853
26           60,531       11,389      13,523
28           65,090       12,095      14,396
30           67,839       12,801      15,140
32           72,940       13,508      16,087
===========  ===========  ==========  ==========

The largest value, 32, is nearest, so the block has 16 banks and 20 register
files. Area includes the macros.

The estimate of 85,000 cells was corrected to the measured count at RTL
freeze: 73,714 synthesized cells at 32 columns, the top of the accepted range.
The size ceiling of the limits is twice that count (148,000 cells), because
synthesis settings alone move the count by about half.

Floorplan
---------

The core is sized from the standard-cell area after every flop is swapped for
its scan twin, plus the macros, at 58% utilization and an aspect ratio of 1.6,
wide east-west. The row count is then moved by a few rows so that the signal
pins of both macro rows land on M4 tracks. The floorplan stage derives every
figure below from the netlist, and writes them to ``floorplan.txt`` beside its
database.

===============  ======================================================  ================================
Region           Contents                                                Edge
===============  ======================================================  ================================
north macro row  stub stores 0 and 1, then banks 0, 2, 4 and so on       flush with the core's north edge
south macro row  stub stores 2 and 3, then banks 1, 3, 5 and so on       flush with the core's south edge
west band        link units and transforms                               stub pins on the west edge
centre band      column units 0 to ``NUM_COLUMNS - 1``, west to east,
                 with the queues beside their banks
east band        readout and output registers                            fitter pins on the east edge
north pins       AXI port, clocks and resets
south pins       scan and test ports, one pair under each chain's strip
===============  ======================================================  ================================

Bank ``k`` stands over (even ``k``) or under (odd ``k``) its columns. The
column pitch is the centre band's width over ``NUM_COLUMNS``. A row segment
between two macros needs 14 um to receive taps, plus the 1.08 um halo on each
side, so banks stand alone when four column pitches less the macro width
(8.36 um) leave at least 16.16 um, and back to back in pairs otherwise. A gap
too narrow for tapped rows is closed by a placement blockage. The macros face
their pins toward the logic they serve, by this table.

==========  ========================================  ===========
Row         Macro                                     Orientation
==========  ========================================  ===========
north       first stub store, west bank of a pair     R0
north       second stub store, single or east bank    MY
south       first stub store, west bank of a pair     MX
south       second stub store, single or east bank    R180
==========  ========================================  ===========

=======  ======================  ======================  ===========  ============  ============
Columns  Die (um)                Core (um)               Utilization  Column pitch  Bank layout
=======  ======================  ======================  ===========  ============  ============
14       158.49 x 101.52         154.17 x 96.12          58.1%        8.23 um       single, 32.90 um pitch
28       209.09 x 133.92         204.77 x 128.52         57.8%        5.90 um       paired, 47.23 um pitch
32       222.05 x 142.56         217.73 x 137.16         57.5%        5.57 um       paired, 44.56 um pitch
=======  ======================  ======================  ===========  ============  ============

The figures at 14 and 28 columns come from floorplan runs on the netlists of
the size sweep, and those at 32 from the floorplan stage of the chosen design.
The outline at 32 columns is the one fixed at RTL freeze.

Clock tree
----------

Both trees are built after detailed placement, with the clock wire estimate on
M5 and large buffers. Before the tree is built, the register files' clock pins
are moved onto one large buffer at their pins, which the tree builder then
balances like a cluster of flops. The tree builder would otherwise give them
a macro tree of their own that arrives far earlier than the flops; buffers
hung on the finished tree left 39 to 63 ps of spread, and plain sinks of 25 fF
each added about 40 ps of insertion. ``axi_clk`` is delayed at its root to
match ``clk``, so that the paths between them close at 709 ps. After routing
it arrives about 23 ps later than ``clk`` on average, because the estimate
overstates the long ``clk`` trunks. Every port has a buffer, kept out of
repair, and M5 keep-out strips along the register files' pin edges stop the
router from dropping vias onto their pins. Hold repair aims for 3 ps at every
endpoint and 5 ps more at the register-file inputs, whose single typical view
asks 50 ps of hold. Latencies are taken midway between early and late arrival,
over flops and register-file clock pins.

==========================  =================  ========
Figure (SS)                 Target             Check
==========================  =================  ========
insertion delay, each sink  250 to 380 ps      clock tree check
skew, each clock            60 ps at most      clock tree check
==========================  =================  ========

The router and the fitter hang off the same chip tree, so their registers on
the links are clocked within the same range. The port budgets are counted from
the mean clock arrival at this block's port registers, so a budget of 285 ps
at the input leaves ``709 - 285 - 21 = 403`` ps from the pin to the register,
whatever the depth of the tree.

Scan
----

After the floorplan every ``DFFHQNx*`` is swapped for the ``SDFHx*`` of the
same drive. The reset synchronizer flops, which have an asynchronous clear,
stay off the chains. After global placement the transform and event control
registers that drive more than 21 sinks are cloned, with each copy given at
most 21 sinks, because the scan link adds one more input and timing repair
may split a sink gate later. The limit after routing is 24. Then the flops are stitched by placement into 16
chains: chains 0 to 14 hold the ``clk`` flops in strips from west to east, and
chain 15 the ``axi_clk`` flops. The kit's scan flops have only an inverted
output, so each chain inverts once per flop. In shift (``scan_en`` and
``test_mode`` high) the clock gates are open through their test enable, the
synchronized resets are held off, and the register-file enables are low.

Power grid
----------

M1 and M2 carry the rails. M5 and M6 straps feed them, M7 straps join M6 to
the mesh, and M8 (horizontal) lines and M9 (vertical) line bundles form the
mesh. The block's supply pins are its M9 lines. Each register file is reached
through M5 straps across its M4 supply strips in a macro grid. The cut pitches
of the M6 to M7 and M8 to M9 vias (0.078 and 0.114 um) keep the via spacing
rules. The M7 straps are as wide as the M6 straps, so that they are joined by
the kit's bar vias, and the M7 to M8 cuts stand at 0.156 um, because the DRC
deck marks every other V6 and V7 cut of the grid.

======  ==========  ==========  ==========  ==================================
Layer   Width (um)  Gap (um)    Pitch (um)  Use
======  ==========  ==========  ==========  ==================================
M5      0.12        0.072       2.7         core straps, a pair each pitch
M5      0.12        0.072       1.08        macro grid over each register file
M6      0.288       0.096       5.4         core straps
M7      0.288       1.6         10.8        straps from M6 to M8
M8      1.8         1.0         5.6         mesh, VDD and VSS alternating
M9      1.8         2.1         3.9         five lines under each bump column
======  ==========  ==========  ==========  ==================================

The kit limits M8 and M9 lines to 2 um, so the mesh is built from many lines.
The chip feeds each rail from bumps on a 50 um pitch, with VSS offset from VDD
by 25 um in both directions. The block must be placed on the bump array with
a VDD bump 12.5 um (a quarter pitch) inside its lower-left corner in each
direction. Each edge then lies at most 37.5 um from a bump column and row of
either rail. VDD has 15 bumps over the block and VSS 12. The M9 bundles lie
under the bump columns, and for static IR drop each bump is one source point
on the centre line of the bundle below it. Each register file counts 3 mW,
which overstates the stub stores' 2 mW, because sign-off takes one figure for
each macro type. The kit's Liberty view of the register file carries clock-pin
energies of its own (about 7.7 mW a macro at the workload),
so sign-off reads a copy without them, made at build time, and adds the 3 mW
to each instance. The limit is 3% of the supply on each rail. The feed points
are generated from the final layout by a script, into the sign-off
configuration.

Release 1.1
-----------

Release 1.1 adds ``LINK_ENABLE`` and changes nothing else. ``htf_csr`` holds
the register (four flops on ``axi_clk``, set by the AXI reset) and answers
reads and writes at 0x014. Each ``htf_link_in`` keeps its link's bit for the
open event in a flop on ``clk`` (``event_enable``), loaded with the register's
bit when a sync is accepted and set by the core reset, so that stubs before
the first event are counted as in release 1.0. In the cycle of the accepted
sync the unit takes the register's bit itself. The port register's valid is
gated by that enable before the stub valid, the stub store write and the
overflow count, so a stub on a disabled link takes no index and is neither
written, voted nor counted.

The change was made on the routed database of release 1.0 and not by a new
layout, so that every cell that it does not touch keeps its place. The RTL
and the tests of release 1.1 are a patch (``eco/link_enable.patch``), which
the Makefile applies to a copy for synthesis, simulation and sign-off. The
change itself is a script of the place-and-route tool (``eco/link_enable.tcl``)
written by hand from that RTL, with a second script for the timing repair.
It adds 55 gates and the 8 flops, reads only flop outputs and input ports
after their port buffers, and rewires the next state of six AXI slave
registers and the functional loads of the four port valid flops.

=======================  ==========================================================
Step                     Action
=======================  ==========================================================
placement                new cells at the mean place of their pins, the gates on the
                         port valid beside the port register, then legalized with
                         every standing cell locked; fillers give way and are laid again
clock                    each new flop on the nearest leaf of its own clock's tree
                         (``clk`` or ``axi_clk``), traced to the port through buffers
scan                     each new flop ahead of the nearest flop of the shortest
                         chain of its clock, so the ``clk`` chains end at 913 each
routing                  the nets whose pins changed lose their wires and are routed
                         again in an incremental global and detailed route
repair                   setup on SS and hold on FF, first with every standing cell
                         held, then with swaps of like footprint only; no cone is
                         rebuilt, no gate copied and no clock tree changed
=======================  ==========================================================

The accept is formed again at each link from the sync and gap flops, because
a single accept from ``htf_event_ctl`` put the gated valid 135 ps late at SS
in a trial. The change's record, its timing before and after the repair and
its sign-off are in the run records.

Spare cells
-----------

Release 1.2 places groups of spare cells into the routed layout of release
1.1, so that a later functional change can be made on V0 and the layers above
alone. A spare is an unused cell whose inputs are tied, placed in the room of
fillers. The RTL, the tests and the synthesis are those of release 1.1, every
cell of release 1.1 keeps its place, orientation and connections, and the
spares change nothing at the ports.

Every group holds the cells marked "every" in the table below, with one
tie-low and one tie-high cell. Late groups, in the west band and beside the
register block, also hold the nine cells marked "late". The reasons refer
to release 1.1, whose change added 55 gates and 8 flops and whose repair added
38 buffers and inverters (*Change record: LINK_ENABLE on the routed layout*),
and to the logic that a change is most likely to touch, counted in the next
table.

=========================  =========  ======  ====  ===================================================
Master                     Per group  Groups  Tie   Reason
=========================  =========  ======  ====  ===================================================
``SDFHx1_ASAP7_75t_L``     2          every   low   a new register, as each of the 8 flops of release
                                                    1.1
``INVx2_ASAP7_75t_L``      2          every   low   the other polarity of a signal or a short drive,
                                                    as 15 of the 55 gates of release 1.1 were inverters
``BUFx4_ASAP7_75t_L``      1          every   low   a long new wire, since 30 of the 38 repair cells of
                                                    release 1.1 were buffers
``HB1xp67_ASAP7_75t_L``    1          every   high  a hold miss on a net that the change routes again
``NAND2x1_ASAP7_75t_L``    2          every   high  with NOR2 and INV, any function that the mix lacks
                                                    (release 1.1 used AND2, AND4, AND5, OR2, OR3, OR5
                                                    and NAND3)
``NOR2x1_ASAP7_75t_L``     2          every   low   as NAND2, and the address decode of a register,
                                                    which took 4 in release 1.1
``AOI22x1_ASAP7_75t_L``    1          every   high  a select of two signals, as the 4 AO22 of release
                                                    1.1
``OAI22x1_ASAP7_75t_L``    1          every   high  the same select in the other polarity
``AO221x1_ASAP7_75t_L``    1          every   high  the next state of a configuration bit (hold, write,
                                                    reset), 8 gates of release 1.1 and 12.7% of the
                                                    gates below
``XOR2x1_ASAP7_75t_L``     1          every   low   parity and compare, 10.9% of the gates below
``SDFHx2_ASAP7_75t_SL``    1          late    low   a register that launches into a late gate, as the
                                                    port register (SDFHx2, SLVT) that it stands beside
``HB1xp67_ASAP7_75t_L``    1          late    high  a second hold buffer, since each new scan link and
                                                    a port register's scan link took one in the trial
``NOR2x2_ASAP7_75t_SL``    2          late    low   the accept at a link in release 1.1, for the two
                                                    links that a late group serves
``INVx2_ASAP7_75t_SL``     2          late    high  the accept's other polarity
``AO221x2_ASAP7_75t_SL``   2          late    high  the gate on the port valid
``BUFx4_ASAP7_75t_SL``     1          late    high  repair on a late path, as 24 of the 38 repair cells
                                                    of release 1.1 were SLVT
``TIELOx1_ASAP7_75t_L``    1          every   n/a   drives every input tied low
``TIEHIx1_ASAP7_75t_L``    1          every   n/a   drives every input tied high
=========================  =========  ======  ====  ===================================================

The late kinds are the gates that the accept path of release 1.1 needed. With
them the path still missed setup by 62.5 ps at SS before 38 buffers closed it.
A change made on the metal layers can swap no threshold and add no buffer, so
a change on such a path must find the fast gates already beside it. The late
rows were first one of each SLVT gate and one buffer. The trial of the mix
(*Trial of the spare mix*) found two late groups serving four port registers
and the new LVT flops 50 ps slower into the port gate than the port register,
and the late rows were raised to the table's counts from its worst path.

The logic below is that of the event control, the AXI slave and CSR, the link
units and the readout, each taken as its registers and the cells in the
fan-in of their data and clock gate enables back to registers, register files
and ports, without clock tree and tie cells. It was counted by
``make spare-mix`` on the routed netlist of release 1.1. The AXI slave and CSR and
the link units use far more x2 and SLVT gates than the rest, and the miss of
release 1.1 lay at the link port registers, which is why the late groups stand
there.

=====================  =========  =====  =============  =========  ==========
Logic                  Registers  Gates  Buffers and    Gates, x2  Gates,
                                         inverters      or more    SLVT
=====================  =========  =====  =============  =========  ==========
event control          236        323    616            15.5%      7.7%
AXI slave and CSR      147        584    470            42.1%      27.7%
link units             552        319    1,244          42.0%      18.5%
readout                2,916      6,801  4,345          25.2%      3.1%
all four               3,851      8,018  6,340          26.6%      5.6%
=====================  =========  =====  =============  =========  ==========

Cells in the logic of more than one unit (344) are counted once in the last
row. The most used gate, AO32 (29.6% of the gates), is left out of the mix,
because 2,103 of its 2,375 cells lie in the readout's datapath and a select
can be made with AOI22, OAI22 or AO221.

Groups
~~~~~~

The groups stand on a grid of 18 um over the core, starting half a pitch
inside its lower-left corner. A grid point on a register file, within its
1.08 um halo or on a placement blockage moves 2 um beyond the nearest side of
that keep-out, if that is within 9 um and on rows, and otherwise takes no
group. Without the move, the cells in the channels west of two south-row
register files lay 26.3 um from a group. Each gap between two
macros of a macro row that holds no grid point takes one group at its centre
when it is at least 3 um wide and holds 12 um of rows. The point of a group moves, by up to 3.6 um in steps of 1.8 um, to where a
6 by 3 um box holds the most free sites, and the cells of the group are
placed there, widest first, in the free sites nearest the point and within
9 um of it, with every cell of release 1.1 locked.

A group is late when its point lies in the west band (x below 36 um), which
holds the link port registers, the transforms' inputs and the event control,
or within 12 um of the register block. The register block is the box from
the 10th to the 90th percentile of the places of the AXI slave and CSR
registers, in x and in y.

The spare stage of release 1.2 placed these groups (the spare check in the
release run of release 1.2, commit d1cf1ce).

====================================================  =================
Figure                                                Value
====================================================  =================
groups                                                84
late groups                                           16
spare cells                                           1,488
farthest standard cell from a whole group, Manhattan  22.0 um
====================================================  =================

Every placed standard cell must lie within 25 um (Manhattan, from its centre
to the centre of the group) of a complete group, one whose spares marked
"every" are all still free. No point of the core is farther than 18 um from a
grid point (9 um in each direction), which leaves 7 um for the spread of a
group about its point and for the grid points lost to the register files. The
cells of a group must lie in a box of at most 12 um in either direction. The
project's spare check measures the reach and the spread on the routed layout,
and its report lists every group with its place, its free spares and the
spares put to use.

Ties
~~~~

The tie-low and tie-high cells of a group drive two nets of their own
(``spare_g<group>_low`` and ``spare_g<group>_high``), and every input of every
other spare of the group is on one of them, at the level of the table. Every
output is therefore static and draws only leakage. The clock, data, scan input
and scan enable of a spare flop are tied low, so spare flops add no load to a
clock tree, stand in no scan chain and hold a state that nothing reads. A
spare is named after its group, kind and index (``spare_g07_NAND2x1_1``).

The checks tell a spare from a design cell by its connections and not by its
name. A flop whose clock pin is on a tie net and whose output is read by
nothing is a spare, and the clock tree check, the scan checks and the
equivalence check of the routed netlist leave it out. They refuse a flop with
a tied clock whose output is read, since it is neither a spare nor a working
register. A spare flop that a change takes has its clock on a leaf of a clock
tree and its output read, so from then on it is a design flop, held to the
same clock tree and scan targets as every other flop. How a change takes a
spare is described in *Integration of the HTF sector processor*, Spare cells
and metal-only changes.

Release 1.3
-----------

Release 1.3 adds ``LAYER_ENABLE`` (0x018, six flops on ``axi_clk``, set by
the AXI reset) and changes nothing else. A stub of a disabled layer casts no
vote: it makes no bank request, so it writes no cell and adds nothing to a
``DROP_COUNT``. It is still written to its stub store, takes its stub index
and is counted in ``STUB_OVERFLOW`` as before, because the link unit does not
see the register.

``htf_event_ctl`` keeps the event's copy of the register in six flops
(``layer_enable_copy``), loaded when a sync is accepted, like the copies of
``THRESHOLD`` and the bend constants and without a reset of its own, since no
stub votes before the first accepted sync. It gives the transforms
``fill_layer_enable``, which is the register itself in the cycle of the
accepted sync (``evt_accept``) and the copy after it, as ``fill_bend_scale``
is.

The gate sits on the D pins of the transform's first layer register
(``t1_layer``), which in release 1.2 take the port register's layer field by
a bare wire and feed only the no-vote decode (``layer_votes``) and
``t2_layer``. When bit L of ``fill_layer_enable`` is 0, a stub of layer L
(0 to 5) is recoded there to layer 6 or 7: bits 2 and 1 of ``t1_layer`` are
set and bit 0 is kept. Layers 6 and 7 are left as they are whatever the
register holds, since their bits 2 and 1 are already set. The recoded stub
then fails ``layer_votes`` as a stub of layer 6 or 7 does, so ``bc_valid`` stays
low and no column sees it. The constant select by layer and the bend products
of stage ``t1_``, the tightest stage, read the port register's field and gain
no gate, nor does the window path into ``bc_valid``.

Release 1.3 is made as a change on the final routed database of release 1.2
from its spare cells alone, so that every layer below V0, every fill cell and
the power mesh stay as released. The netlist of the change computes the RTL
above in the shape that the spares near the links allow. The event's register
is formed once, ahead of the select, so that each link needs one select and
not two, and the accept enters four gates ahead of ``t1_layer``, within the
stage's margin:

===================  ====================================================================
Part                 Cells
===================  ====================================================================
register             6 spare scan flops on ``axi_clk`` among the event control, each with
                     the next state (write, hold or AXI reset) in one ``AO221`` and an
                     inverter on its output, since the spare flops have only an
                     inverted output
write and read       the word-6 address decode of the write and the read from spare
                     ``NAND2``, ``NOR2`` and inverters, the responses made OKAY at the
                     address, and the read data ORed into bits 5:0 of the read data flops
event register       6 spare scan flops on ``clk`` beside the event control, each with
                     one ``AOI22`` that forms the complement of ``fill_layer_enable``
                     (the register with ``evt_accept``, the copy after it) and stores it,
                     so that the flop's output is the copy itself; a spare buffer for each
                     bit drives the four links
accept               one spare buffer on the accept net, and its complement from a spare
                     ``NAND2`` on the accept gate's two inputs, so that the accept net
                     gains a single pin
select, each link    each layer field bit through one spare buffer, with an inverter for
                     its complement, and a 6-to-1 select by layer of the event register's
                     complement from five 2-to-1 select gates (``AOI22``, ``OAI22`` or
                     ``AO221``, whichever free one stands nearest, with its sense followed)
recode, each link    one gate on each of ``t1_layer`` bits 2 and 1: the field bit OR the
                     layer's complement, or the field bit's complement NAND the layer's
                     bit, as the select's sense gives it
===================  ====================================================================

The taken flops join the nearest leaf of the ungated tree of their clock that
drives flops alone (a leaf that also feeds clock gates stands a level higher
and arrives over 100 ps early), and their scan pins a chain of that clock
through a spare hold buffer. The six
event copies join six different ``clk`` chains, each the shortest when it is
stitched, so the ``clk`` chains stay within one flop of each other, and the six
register flops join the ``axi_clk`` chain. The change's record, the spares it
took and its sign-off are in the run records.

Release 1.4
-----------

Release 1.4 changes when a reset takes effect and nothing else. The output of
a flop with an asynchronous clear falls at any time in the cycle, so in
releases 1.0 to 1.3 a register that the other clock domain reads, or a
multi-bit register, could take a mix of old and reset bits at the edge that
the fall ran into. ``htf_reset_sync`` now has two clocked stages
(``stage3_n`` and ``stage4_n``) after its two cleared ones, and only
``stage4_n`` (OR ``test_mode``) drives the domain's synchronously reset
registers and the masks of the AXI readies, so every register of a domain
enters reset at one edge of its own clock. The third synchronizer is replaced
by ``htf_reset_status``, one register on ``axi_clk`` that samples the core
synchronizer's ``stage3_n`` (``rst_sampled_n``). It falls at an ``axi_clk``
edge no later than the ``clk`` edge at which the counters take their reset
values, so no counter access is answered OKAY with counts already cleared.
The timing at the ports is given in Interface, Resets.

=====================  =====================================================
Part                   Change on the routed database of release 1.3
=====================  =====================================================
clocked stages         two scan flops on each synchronizer's leaf, with an
                       inverter before each, since the flops have only an
                       inverted output; every load of ``stage2_n`` moves to
                       ``stage4_n``
core status            one scan flop on the ``axi_clk`` leaf, reading the
                       core's ``stage3_n``; the former synchronizer, its
                       inverter and tie, and the two buffers of its branch of
                       ``rst_n`` are removed
scan                   the five flops join a chain of their clock, and each
                       new scan link has a hold buffer by the flop that it feeds
=====================  =====================================================

Release 1.5
-----------

Release 1.5 takes the AXI side into reset one ``axi_clk`` edge sooner and
changes nothing else. With two clocked stages the slave took its reset values
at the third ``axi_clk`` edge after ``axi_rst_n`` fell, after the end of a
reset of the shortest length (2 cycles), so a response that the master held
was still offered in the master's first cycle after the reset. The AXI
synchronizer now has one clocked stage (``CLOCKED_STAGES`` of
``htf_reset_sync`` is 1), and ``stage3_n`` (OR ``test_mode``) drives every
register of the AXI side and the masks of its readies. They still enter
reset at one edge of ``axi_clk``, the second after the fall, and the
readies are masked from the first. ``stage3_n`` samples the asynchronous fall
of ``stage2_n`` and can go metastable, but it has the rest of the 1418 ps
``axi_clk`` period to settle before the registers sample it. The core
synchronizer keeps both clocked stages. The timing at the ports is given in
Interface, Resets.

=====================  =====================================================
Part                   Change on the routed database of release 1.4
=====================  =====================================================
reset                  every load of the AXI ``stage4_n`` but its scan link
                       moves to ``stage3_n``
removed                ``stage4_n`` of the AXI synchronizer and the inverter
                       before it
scan                   the link into the removed flop feeds the hold buffer
                       ahead of ``stage3_n``, so the ``axi_clk`` chain is one
                       flop shorter
=====================  =====================================================
