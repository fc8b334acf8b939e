Interface of the HTF sector processor
=====================================

The sector processor ``htf_sector`` takes stubs from the stub router on four
64-bit stub links, votes them into a q/pT by phi array of ``NUM_COLUMNS``
columns and 32 rows, and sends every cell that holds stubs on enough layers to
the Kalman fitter as a track candidate, followed by its stubs. An AXI4-Lite
slave holds the configuration and the overflow counters. This document gives
everything that can be seen at the ports and registers. Timing inside the block
is in the specification.

The document describes release 1.5. Release 1.1 added the ``LINK_ENABLE``
register, with which the control system can have the block ignore a link whose
stubs are not to be trusted. Release 1.2 changed no function. Release 1.3 added
the ``LAYER_ENABLE`` register, with which the control system keeps the stubs of
a failed or noisy detector layer from voting, while tracks are still found on
the other layers. Release 1.4 changes when a reset takes effect, and release
1.5 takes the AXI side into reset one ``axi_clk`` edge sooner (see Resets).
Everything else is as in release 1.0. With ``LINK_ENABLE``
at its reset value the block behaves as release 1.0 does, and with
``LAYER_ENABLE`` at its reset value as release 1.1 and 1.2 do. In release 1.0
the address of ``LINK_ENABLE``, and before release 1.3 the address of
``LAYER_ENABLE``, answers SLVERR like any unused address.

Cycles are counted on ``clk``. Cycle *n* ends with rising edge *n* of ``clk``,
and a value presented in cycle *n* is sampled at edge *n*. ``axi_clk`` is
``clk`` divided by two, and each of its rising edges coincides with a rising
edge of ``clk``.

Parameters
----------

==================  =======  ==========================================
Name                Value    Meaning
==================  =======  ==========================================
``NUM_COLUMNS``     32       q/pT columns, even, 14 to 32
``NUM_BANKS``       16       accumulator banks, ``NUM_COLUMNS/2``
``NUM_ROWS``        32       phi rows
``EVENT_CYCLES``    630      shortest event, in ``clk`` cycles
``MAX_STUBS``       64       stubs per link per event
``MAX_CANDIDATES``  48       candidates sent per event
``QUEUE_DEPTH``     8        entries of each bank queue
``DRAIN_CYCLES``    32       drain delay D between an event's close and its readout
``READOUT_BOUND``   464      cycles from an event's close to its trailer, at most
==================  =======  ==========================================

Ports
-----

=====================  =====  ======  ===========  ==========================================
Port                   Dir    Width   Clock        Function
=====================  =====  ======  ===========  ==========================================
``clk``                in     1                    core clock, 709 ps
``rst_n``              in     1       async        core reset, active low
``stub0_data`` to      in     64      ``clk``      stub words of links 0 to 3
``stub3_data``
``stub0_valid`` to     in     1       ``clk``      stub word valid, one stub a cycle a link
``stub3_valid``
``stub_sync``          in     1       ``clk``      one-cycle pulse in the first cycle of an event
                                                   (each cycle in which it is high is a sync)
``trk_data``           out    64      ``clk``      fitter link word
``trk_valid``          out    1       ``clk``      fitter link valid
``axi_clk``            in     1                    control clock, 1418 ps
``axi_rst_n``          in     1       async        control reset, active low
``s_axi_awaddr``       in     12      ``axi_clk``  write address
``s_axi_awvalid``      in     1       ``axi_clk``
``s_axi_awready``      out    1       ``axi_clk``
``s_axi_wdata``        in     32      ``axi_clk``
``s_axi_wstrb``        in     4       ``axi_clk``
``s_axi_wvalid``       in     1       ``axi_clk``
``s_axi_wready``       out    1       ``axi_clk``
``s_axi_bresp``        out    2       ``axi_clk``
``s_axi_bvalid``       out    1       ``axi_clk``
``s_axi_bready``       in     1       ``axi_clk``
``s_axi_araddr``       in     12      ``axi_clk``  read address
``s_axi_arvalid``      in     1       ``axi_clk``
``s_axi_arready``      out    1       ``axi_clk``
``s_axi_rdata``        out    32      ``axi_clk``
``s_axi_rresp``        out    2       ``axi_clk``
``s_axi_rvalid``       out    1       ``axi_clk``
``s_axi_rready``       in     1       ``axi_clk``
``scan_en``            in     1                    scan shift enable, 0 in functional mode
``test_mode``          in     1                    test mode, 0 in functional mode
``scan_in``            in     16                   scan chain inputs
``scan_out``           out    16                   scan chain outputs
=====================  =====  ======  ===========  ==========================================

Every output is driven by a register, except ``s_axi_awready``, ``s_axi_wready``
and ``s_axi_arready``, which are registers gated by the synchronized AXI
reset so that they are low in reset, and ``s_axi_arready`` is high in the first
cycle after it.
``trk_data`` is zero in every cycle in
which ``trk_valid`` is low, ``s_axi_rdata`` and ``s_axi_rresp`` are zero while
``s_axi_rvalid`` is low, and ``s_axi_bresp`` is zero while ``s_axi_bvalid`` is
low. In functional mode ``scan_en`` and ``test_mode`` are held at 0 and
``scan_out`` is undefined.

Stub word
---------

A stub is one 64-bit word on its link, presented with its valid bit high for
one cycle. The fields are two's complement where signed.

=======  ========  ======  ==============================================
Bits     Field     Type    Meaning
=======  ========  ======  ==============================================
2:0      layer     uint3   detector layer, 0 to 5
8:3      bend      int6    bend, -32 to 31
20:9     r         uint12  radius, 0 to 4095
36:21    phi       int16   sector-relative phi, -32768 to 32767
50:37    z         int14   z, carried to the fitter and not used here
63:51    reserved          ignored
=======  ========  ======  ==============================================

A stub with layer 6 or 7 takes a stub index and a place in the stub store like
any other stub, and writes no cell. In release 1.3, so does a stub whose layer
is disabled in its event's ``LAYER_ENABLE`` (see Events).

Transform
---------

Each accepted stub of a layer from 0 to 5 votes into the array as follows.
All divisions are floored (rounded toward minus infinity), which for a power
of two is an arithmetic shift right.

Phi step::

    step = floor((r * 3277 - 6711296) / 4096)

This is ``floor((r - 2048) * 3277 / 4096)``, with the reference radius 2048
folded into the constant term. ``step`` lies in -1639 to 1637, so it is always
smaller in magnitude than one row (2048).

Phi at column edge ``e`` (``e`` from 0 to ``NUM_COLUMNS``)::

    phi_e = phi + (e - NUM_COLUMNS/2) * step

Row of a value::

    row(x) = floor((x + 32768) / 2048)

Column window, from the layer's ``bend_scale`` and ``bend_tol`` registers of
the stub's event::

    centre = floor(bend * bend_scale[layer] / 512) + NUM_COLUMNS/2
    first  = max(centre - bend_tol[layer], 0)
    last   = min(centre + bend_tol[layer], NUM_COLUMNS - 1)

The window is empty when ``centre + bend_tol < 0`` or
``centre - bend_tol > NUM_COLUMNS - 1``.

For every column ``c`` from ``first`` to ``last``, let ``a = row(phi_c)`` and
``b = row(phi_(c+1))``. The stub writes cell (``c``, ``min(a, b)``) and, when
``a`` differs from ``b``, also cell (``c``, ``max(a, b)``). A row outside 0 to
31 is not written. A stub therefore makes at most two writes a column, and at
most four writes to one bank.

Accumulator cells
-----------------

Bank ``k`` holds columns ``2k`` and ``2k+1``. A cell word holds one 9-bit field
for each layer: a valid bit and the stub pointer of the last stub of that layer
written to the cell. The pointer is the link number and the stub's index in its
event on that link.

=========  ==========================================
Bits       Content
=========  ==========================================
9L+8       layer L valid (L from 0 to 5)
9L+7:9L+6  layer L link
9L+5:9L    layer L stub index, 0 to 63
63:54      zero
=========  ==========================================

The first write to a cell in an event stores a word in which every bit is zero
except the writing layer's field. Each later write to that cell in the same
event replaces only its own layer's field. So the cell holds, for each layer,
the last stub of that layer written to it, and the fields of layers that were
never written are zero, pointer bits included.

Writes reach a bank in the order of its queue, which is given under Bank
queues. Where two stubs of one layer write one cell, the later one in queue
order stays.

Events
------

An event opens with an accepted ``stub_sync`` and closes with the next
accepted one.

* The first sync after the core leaves reset is accepted.
* A later sync is accepted when it comes at least 630 cycles after the last
  accepted sync (in cycle ``n + 630`` or later for an accepted sync in cycle
  ``n``). A sync that comes earlier is ignored and counts one in
  ``SYNC_ERRORS``.
* Events are numbered from 0, by the accepted syncs since the core left
  reset, modulo 65536.
* A stub presented in the cycle of an accepted sync belongs to the new event
  and is its stub 0 on that link. A stub presented with an ignored sync
  belongs to the event that is open.
* Stubs on each link are indexed 0 to 63 within their event in the order
  presented. The 65th and later stubs of an event on a link are dropped, count
  one each in that link's ``STUB_OVERFLOW`` counter, and set the link's flag
  in the event's trailer.
* A stub presented while no event is open (after reset, before the first
  accepted sync) is dropped and counts one in that link's ``STUB_OVERFLOW``,
  whatever ``LINK_ENABLE`` holds.
* In release 1.1, a stub on a link that is disabled for its event (its bit in
  the event's ``LINK_ENABLE`` is 0) is ignored. It takes no stub index, votes
  into no cell, is not written to the link's stub store and is not counted in
  ``STUB_OVERFLOW``, and the link's overflow flag in the event's trailer stays
  clear. Stub indices on the link count only the stubs that are not ignored.
  An event with every link disabled is read out like any other, and its
  trailer is sent.
* In release 1.3, a stub of layer L (0 to 5) whose bit L in the event's
  ``LAYER_ENABLE`` is 0 casts no vote. It writes no cell and makes no bank
  request, so it adds nothing to any ``DROP_COUNT`` and sets no drop flag.
  It is still written to its link's stub store, takes its stub index and, as
  the 65th or a later stub of its link, is dropped and counted in
  ``STUB_OVERFLOW`` as before, so the pointers of the other stubs do not
  change. A stub on a disabled link is ignored whatever ``LAYER_ENABLE``
  holds, and layers 6 and 7 cast no vote whatever it holds. A cell is a
  candidate when it holds ``THRESHOLD`` or more layers, all of which are then
  layers that vote; a candidate carries only stubs of enabled layers. An event
  with every layer disabled finds no candidate, and its trailer is sent.
* Each event uses the configuration registers (``THRESHOLD``,
  ``BEND_SCALE``, ``BEND_TOL``, ``LINK_ENABLE`` and ``LAYER_ENABLE``) as they stand when its sync
  is accepted: the values written by every AXI write whose handshake completed at
  an ``axi_clk`` edge at or before the edge at which the sync was sampled.
  Writes after that affect the next accepted event only. The event keeps these
  values from its first stub to its trailer.

Bank queues
-----------

Each bank has a queue of ``QUEUE_DEPTH`` (8) entries and stores one write a
cycle. The writes of the stubs presented in cycle ``n`` reach the queues
together, in the same cycle for every link and bank, so the outcome below does
not depend on the latency.

In each cycle a bank's queue handles its requests as follows, with ``m`` its
number of entries at the start of the cycle:

1. The requests of the cycle are ordered by link (0 first), then column (the
   even column first), then row (the lower row first).
2. The first ``QUEUE_DEPTH - m`` requests in that order are appended to the
   queue in that order. The rest are dropped. Each dropped request counts one
   in the bank's ``DROP_COUNT`` and sets the drop flag in the trailer of the
   request's event.
3. When ``m > 0``, the entry at the head leaves the queue and is written to
   the bank.

A request that is dropped writes nothing, while the stub and its other writes
are kept. The same stub may therefore have some cells written and others not.

Readout
-------

Readout of an event starts ``DRAIN_CYCLES`` after the event closes, when every
write of the event has reached its bank. It reads the half of the banks and
stub stores that the event filled, while the next event fills the other half.

A cell is a candidate when it was written in the event and at least
``THRESHOLD`` of its six layer valid bits are set, with the ``THRESHOLD`` of
the event being read. A candidate in row ``r`` of a column is a duplicate, and
is not sent, when the cell in row ``r - 1`` of the same column is also a
candidate and the two 64-bit cell words are equal. A cell whose row below is a
duplicate is compared with that row all the same.

The candidates that are not duplicates are sent in ascending column, and
within a column in ascending row. The first 48 are sent. Each is a header word
followed by one stub word for each valid layer, in ascending layer order. The
readout ends with a trailer word, which is sent for every event, including one
with no candidate. If more than 48 candidates were found, the number not sent
is added to ``CAND_OVERFLOW`` before the trailer is sent.

The trailer of an event is sent no later than cycle ``n + 464``, where ``n`` is
the cycle in which the sync that closed the event was presented. Readouts of
successive events never overlap, and ``trk_valid`` may be low between any two
words of a readout.

Fitter link words
-----------------

Bits 63:62 give the word type. ``trk_valid`` is never high with type 00.

Header, type 01:

=====  ============================================
Bits   Field
=====  ============================================
63:62  01
61:46  event number
45:41  column
40:36  row
35:30  layer mask, bit L set when layer L is valid
29:0   zero
=====  ============================================

Stub, type 10:

=====  ============================================
Bits   Field
=====  ============================================
63:62  10
61:51  zero
50:0   bits 50:0 of the stub word as it was received
=====  ============================================

Trailer, type 11:

=====  ============================================
Bits   Field
=====  ============================================
63:62  11
61:46  event number
45:35  candidates found, duplicates excluded
34:29  candidates sent, at most 48
28     candidates were not sent (found > 48)
27:24  stub overflow in this event, bit 24 + i for link i
23     a write of this event was dropped by a bank queue
22:0   zero
=====  ============================================

AXI4-Lite slave
---------------

The slave is on ``axi_clk``. It handles one write and one read at a time, and
a write and a read proceed independently of each other.

* Write: ``s_axi_awready`` and ``s_axi_wready`` are high together for one
  cycle, the cycle after one in which ``s_axi_awvalid`` and ``s_axi_wvalid``
  are both high, ``s_axi_bvalid`` is low and the readies are low. The write
  takes effect at the edge that ends it (the write handshake), and
  ``s_axi_bvalid`` is high from the next cycle until the cycle in which
  ``s_axi_bready`` is high.
* Read: ``s_axi_arready`` is high in every cycle in which ``s_axi_rvalid`` is
  low. The register is read at the edge of the read handshake, and
  ``s_axi_rvalid`` is high from the next cycle until the cycle in which
  ``s_axi_rready`` is high.
* A read and a write of one register with handshakes at the same edge: the
  read returns the value before the write.
* The address is a byte address, and bits 1:0 are ignored.
* A write takes effect only with ``s_axi_wstrb`` equal to 1111. Any other
  strobe answers SLVERR and changes nothing.
* Responses are OKAY (00) or SLVERR (10). Read data of an SLVERR is zero.
* While the AXI side is in reset (see Resets), ``s_axi_bvalid`` and
  ``s_axi_rvalid`` are low and no transfer is accepted.

Register map
------------

===============  =====================  ======  =============  ==================================
Offset           Name                   Access  Reset          Content
===============  =====================  ======  =============  ==================================
0x000            ``ID``                 R       0x48544601     block identifier
0x004            ``PARAMS``             R       see content    7:0 ``NUM_COLUMNS``, 15:8 ``NUM_BANKS``, 31:16 zero
0x010            ``THRESHOLD``          RW      4              2:0 layers needed for a candidate
0x014            ``LINK_ENABLE``        RW      0xF            3:0 bit i enables link i (release 1.1)
0x018            ``LAYER_ENABLE``       RW      0x3F           5:0 bit L enables votes of layer L (release 1.3)
0x020 + 4L       ``BEND_SCALE``\ L      RW      see below      9:0 bend scale of layer L (L from 0 to 5)
0x040 + 4L       ``BEND_TOL``\ L        RW      see below      2:0 window half-width of layer L, in columns
0x100 + 4k       ``DROP_COUNT``\ k      RC      0              15:0 requests dropped by bank k (k below ``NUM_BANKS``)
0x180 + 4i       ``STUB_OVERFLOW``\ i   RC      0              15:0 stubs dropped on link i (i from 0 to 3)
0x190            ``CAND_OVERFLOW``      RC      0              15:0 candidates found but not sent
0x194            ``SYNC_ERRORS``        RC      0              15:0 syncs ignored
===============  =====================  ======  =============  ==================================

Unused bits read as zero and are ignored on write.

* A write to ``ID`` or ``PARAMS`` answers SLVERR.
* A write to ``THRESHOLD`` whose data (all 32 bits) is not 4, 5 or 6 answers
  SLVERR and leaves the register unchanged.
* ``LINK_ENABLE`` takes bits 3:0 of the data. Any data is accepted.
* ``LAYER_ENABLE`` takes bits 5:0 of the data. Any data is accepted, and a
  read returns what was written in bits 5:0 and zero above.
* ``BEND_SCALE`` and ``BEND_TOL`` take bits 9:0 and 2:0 of the data. Their
  reset values are:

  =====  ==============  ============
  Layer  ``BEND_SCALE``  ``BEND_TOL``
  =====  ==============  ============
  0      224             1
  1      240             1
  2      256             1
  3      272             2
  4      288             2
  5      304             2
  =====  ==============  ============

* Counters (RC) belong to ``clk``. Each is 16 bits, saturates at 65535 and
  is cleared by any write to its address with a full strobe. The clear acts at
  the ``clk`` edge that follows the write handshake by one ``clk`` cycle: the
  counter then holds what is counted at that edge alone, and everything
  counted at the handshake edge or before is cleared. No count is lost to a clear
  except those counted at or before the handshake edge.
* A read of a counter returns its value after the ``clk`` edge one ``clk``
  cycle before the read handshake.
* Around a reset of the core, in the window that Resets gives, a read or
  write of a counter answers SLVERR, and the write changes nothing. The configuration registers
  stay accessible.
* Any other address answers SLVERR, for reads and writes.

Register timing
---------------

A write handshake at ``axi_clk`` edge ``w`` changes a register at that edge,
and a read handshake at or after the next edge returns the new value. The
core takes the value as below, where ``s`` is the ``clk`` edge at which a sync
is sampled.

================================  ===================================================================
Register                          Taken by the core
================================  ===================================================================
``THRESHOLD``                     by every event whose sync is accepted with ``w`` at or before ``s``
``BEND_SCALE``, ``BEND_TOL``      as ``THRESHOLD``
``LINK_ENABLE`` (release 1.1)     as ``THRESHOLD``
``LAYER_ENABLE`` (release 1.3)    as ``THRESHOLD``
counters (RC), a clear            at the ``clk`` edge one ``clk`` cycle after ``w``
counters (RC), a read             the value after the ``clk`` edge one ``clk`` cycle before ``w``
================================  ===================================================================

A write at the edge at which a sync is sampled therefore counts for the event
of that sync, and a write one ``axi_clk`` edge later counts for the next
event. For ``LAYER_ENABLE`` this holds for every stub of the event, the stub
presented with the sync included: a stub of layer L sampled at the edge of its
event's sync is judged by bit L as written at that edge. A sync sampled at a ``clk`` edge between two ``axi_clk`` edges takes
the writes up to the ``axi_clk`` edge before it.

Counting points
---------------

Counts reach a counter at fixed edges after the cause. With a stub, sync or
request caused by the stubs presented in cycle ``n``:

=================  =============================================================================
Counter            Counted at ``clk`` edge
=================  =============================================================================
``STUB_OVERFLOW``  ``n + 1``
``SYNC_ERRORS``    ``n + 1``
``DROP_COUNT``     ``n + 4``
``CAND_OVERFLOW``  at an edge after the event closes and before the edge that drives the trailer
                   onto ``trk_data``
=================  =============================================================================

Resets
------

``rst_n`` resets the core (everything on ``clk``) and ``axi_rst_n`` resets
the AXI slave and the configuration registers. Both are asynchronous and
active low. Each is taken through a synchronizer on its own clock, which every
register of the domain reads, so all of them enter and leave reset at the same
edge. Each reset input must be held low for at least 2 cycles of its own
clock, 1418 ps for ``rst_n`` and 2836 ps for ``axi_rst_n``.

Edges are counted from the input's fall or rise, the first being the first
rising edge of the domain's clock after it.

=========  =====================  ======================  ========================
Domain     Reset values taken at  Synchronized reset      First cycle after reset
           (edge after the fall)  released at (edge       ends at (edge after the
                                  after the rise)         rise)
=========  =====================  ======================  ========================
core       third ``clk``          fourth ``clk``          fifth ``clk``
AXI side   second ``axi_clk``     third ``axi_clk``       fourth ``axi_clk``
=========  =====================  ======================  ========================

The AXI side therefore enters reset, with ``s_axi_bvalid`` and
``s_axi_rvalid`` low, before a reset of the shortest length ends. In releases
1.0 to 1.3 a domain entered reset as soon as its input fell and left it at the
second rising edge after the input rose, and in release 1.4 the AXI side took
its reset values at the third ``axi_clk`` edge after the fall and left reset at
the fourth after the rise, as the core does.

A reset of the core takes effect at the third rising ``clk`` edge after
``rst_n`` falls. It discards the open event, every stub and write in flight
and any readout in progress, clears the counters and the accumulated cells,
and the event number starts again from 0 at the next accepted sync. Stubs and
syncs sampled before that edge are taken as usual and discarded with it. While
the core is in reset, stubs and syncs are ignored and not counted, and
``trk_valid`` is low. The configuration registers and the AXI slave are not
affected, except that a counter access answers SLVERR when the ``axi_clk``
edge before its handshake lies from the second rising ``clk`` edge after
``rst_n`` falls to the third rising ``clk`` edge after ``rst_n`` rises, both
included. An access before that answers with the counts from before the
reset.

A reset of the AXI side alone returns ``THRESHOLD``, ``BEND_SCALE``,
``BEND_TOL``, ``LINK_ENABLE`` and ``LAYER_ENABLE`` to their reset values at
the second rising ``axi_clk`` edge after ``axi_rst_n`` falls, and leaves the
core running. An event whose sync is sampled at or after that edge takes the
reset values, and an event whose sync is sampled before it keeps the values
written before it. The readies are low from the first rising ``axi_clk``
edge after ``axi_rst_n`` falls. A transfer whose handshake is at that edge is
carried out, and ``s_axi_bvalid`` and ``s_axi_rvalid`` fall at the second
edge, so a response that has not been taken by then is abandoned. The
counters are not affected, and no counter is cleared by an AXI reset.

Both resets together return the whole block to its state after power-up and
reset. There is no order between them.

In test mode (``test_mode`` high) both synchronized resets are held inactive.
