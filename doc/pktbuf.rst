Packet buffer
=============

The packet buffer (``pktbuf``) stores packets from several ingress ports in one
shared memory and sends them out on several egress ports, each with its own
output scheduler. Packets are held in cells striped across single-port SRAM
banks. Each egress port keeps its descriptors in its own SRAM, divided into
priority queues, and serves them by deficit round robin. Packets leave through
an asynchronous FIFO into the egress clock domain, where a CRC-32 is appended.
Per-queue counters run on a statistics clock derived from the core clock.

The reduced top ``pktbuf_small`` instantiates ``pktbuf`` with smaller
parameters. It has the same ports, with widths that follow its parameters.

Operation
---------

Ingress
~~~~~~~

Every ingress port is a valid/ready stream on the core clock. A word is
transferred on a rising edge of ``clk_core`` at which both ``in_valid`` and
``in_ready`` are high. You may lower ``in_valid`` before the word is taken.
A packet starts with a word that has ``in_sop`` set and
ends with a word that has ``in_eop`` set (a one-word packet has both). The
first word is the header, and it is stored and sent out with the packet.
``in_sop`` is looked at only on the first word of a packet. Words that arrive
outside a packet are discarded.

The ingress pins are registered before use, so a transferred word is acted on
one cycle later. The port collects words into a staging buffer of ``NUM_BANKS``
words. When the buffer is full, or holds the last word of the packet, it asks
for a write slot and ``in_ready`` stays low until the cell has been written.
Expect ``in_ready`` to drop for at least three cycles at every cell boundary.

.. table:: Header word

   ========  ===========================================================
   Bits      Use
   ========  ===========================================================
   31:16     Free for your own use (carried through unchanged)
   15:8      Destination egress port. The low log2(``NUM_OUT``) bits are used
   7:0       Queue (priority) index. The low log2(``QUEUES``) bits are used
   ========  ===========================================================

Cells and the write slot
~~~~~~~~~~~~~~~~~~~~~~~~

A cell is ``NUM_BANKS`` words, one in each data bank, at the same address (the
cell pointer). The banks are single-port, so in each core cycle they serve
either one cell write or one cell read. One round-robin arbiter over all
ingress ports and all egress ports decides each slot one cycle ahead.

The cell allocator keeps a bitmap of free cells and one reserved cell in a
register. A write takes the reserved cell, and in the same cycle the lowest free
cell of the bitmap is reserved in its place, so the reserved cell is valid
again one cycle later. In the first cycle after a core reset no cell is
reserved. A link table in flip-flops holds the next cell of every cell, so a
packet is a linked list. A link is written one cycle after the cell write that
makes it, and a read of that link in the same cycle takes it from the write
register. A cell's link is looked up in the cycle after the cell is read, and
the cell returns to the free bitmap in that same cycle.

The arbiter grants each slot one cycle ahead, and the writer's packet fields
(first and last cell, head and tail cell, port, queue and length) are taken
into registers at the grant. They cannot change before the slot, because an
ingress port with a cell waiting for its slot takes no beat.

A last cell is written only if the destination queue has room. The cell's
descriptor is then written into the destination port's descriptor SRAM in the
same cycle. The descriptor is 21 bits. It holds the head cell pointer in its top
``CELL_BITS`` bits and the packet length in words (header included) in the
remaining ``21 - CELL_BITS`` bits.

Drops
~~~~~

A packet is dropped whole, and counted once as dropped against its queue, in
either of two cases:

* a cell of the packet finds no free cell when its slot comes,
* the last cell finds its queue full (``64 / QUEUES`` descriptors waiting).

The cells already written for a dropped packet return to the free bitmap in the
same cycle. If the drop happens before the end of the packet, the port still
accepts the rest of the packet and discards it.

Order
~~~~~

Packets from one ingress port to one queue leave in the order they arrived.
Packets from different ingress ports to the same queue are queued in the order
in which their last cells were written, which the slot arbiter decides. You
must not rely on any order between them, nor between queues of one egress port.

Scheduler
~~~~~~~~~

Each egress port serves its queues by deficit round robin in its surplus form.
When the scheduler moves to a queue, it adds the queue's quantum (in words) to
that queue's deficit counter. It then starts packets from the queue while the
counter is above zero, and subtracts each packet's length in the cycle after
its descriptor is read. A counter left below zero carries over to the next round.
A queue that is empty when the scheduler leaves it loses its counter.
The scheduler starts at most one packet at a time per
egress port.

A started packet reads its descriptor, and in the next cycle the head cell
pointer from the descriptor SRAM addresses the data banks directly. Later cells
follow the link table.

Egress
~~~~~~

Each egress port loads a whole cell into a cell register and shifts it out one
word per cycle into an asynchronous FIFO of ``FIFO_DEPTH`` words. The FIFO uses
Gray-coded pointers, each kept in a register of its own, with two-flop
synchronizers. On the egress clock the words
go to the output register and the CRC is computed.

The egress port is a valid/ready stream on the egress clock. A word is
transferred on a rising edge of the egress clock at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, it and the word
(``out_data``, ``out_sop``, ``out_eop`` and ``out_error``) stay unchanged until
the word is taken or the egress domain is reset.
A packet is sent as its words followed by one CRC
word. ``out_sop`` marks the header and ``out_eop`` marks the CRC word.

The CRC is the Ethernet CRC-32 (reflected polynomial ``0xEDB88320``, initial
value ``0xFFFFFFFF``, final inversion) over the bytes of the packet words, each
word taken least significant byte first. The CRC word carries the result as a
32-bit number. For example, the two words ``0x34333231`` and ``0x38373635``
(the bytes of "12345678") give the CRC word ``0x9AE0DAAF``.

A packet that is cut by a core reset ends with one extra word with both
``out_eop`` and ``out_error`` set. Its data is the CRC register without the
final inversion, so a receiver that checks the CRC also rejects it.
``out_error`` is never set on any other word.

Statistics
~~~~~~~~~~

Four 24-bit counters are kept for every queue of every egress port. They wrap
at 2\ :sup:`24`, and a read returns the count in the low 24 bits of
``stat_data`` with zeros above.

.. table:: Statistics counters

   =======  ====================  =========================================
   Select   Counter               Counts
   =======  ====================  =========================================
   0        Enqueued packets      Descriptors written to the queue
   1        Enqueued words        Words of those packets, header included
   2        Dropped packets       Packets dropped on a full queue or buffer
   3        Dequeued packets      Descriptors read by the scheduler
   =======  ====================  =========================================

A packet that is discarded on the core side while the egress side is in reset
counts as dequeued, not as dropped.

Events are collected on the core clock for two core cycles and handed over on
the core edge between two statistics edges. The next statistics edge then adds
them to the counters. A count therefore appears in the counters at most five
core cycles after its event.

You read a counter through the statistics port on the statistics clock. Put the
queue number (port times ``QUEUES`` plus queue) in ``stat_addr[STAT-1:2]``, the
counter select in ``stat_addr[1:0]``, and raise ``stat_req``. Every statistics
edge that samples ``stat_req`` high is one request. ``stat_ack`` rises on the
next statistics edge and stays high for one statistics cycle, with the counter
value on ``stat_data``. An address beyond the last queue reads zero.
A counter updated in the cycle it is read returns its old value.

The statistics clock is not a pin. ``stat_phase`` is a core-clock register that
is high while the statistics clock is high, so a statistics rising edge is the
core rising edge at which ``stat_phase`` rises. It is held low while the core
domain is in reset, although the statistics clock keeps running. Drive ``stat_req`` and
``stat_addr`` from that edge, and sample ``stat_ack`` and ``stat_data`` after it.

Ports
-----

``N`` is ``NUM_IN``, ``M`` is ``NUM_OUT`` and ``STAT`` is
log2(``NUM_OUT`` x ``QUEUES``) + 2.

.. table:: Ports

   =======================  =========  ========  ===============  ==============================================
   Port                     Direction  Width     Clock            Description
   =======================  =========  ========  ===============  ==============================================
   ``clk_core``             in         1                          Core clock
   ``clk_egress_a``         in         1                          Egress clock, functional mode
   ``clk_egress_b``         in         1                          Egress clock, alternate mode
   ``egress_clock_select``  in         1         static           Egress clock select (0 for a, 1 for b)
   ``rst_core_n``           in         1         async            Core reset, active low
   ``rst_egress_n``         in         1         async            Egress reset, active low
   ``rst_stats_n``          in         1         async            Statistics reset, active low
   ``in_valid``             in         N         core             Word valid, one bit per ingress port
   ``in_ready``             out        N         core             Port accepts a word
   ``in_sop``               in         N         core             First word of a packet
   ``in_eop``               in         N         core             Last word of a packet
   ``in_data``              in         32 N      core             Words, port i in bits 32i+31:32i
   ``out_valid``            out        M         egress           Word valid, one bit per egress port
   ``out_ready``            in         M         egress           Receiver accepts a word
   ``out_sop``              out        M         egress           Header word
   ``out_eop``              out        M         egress           CRC word, or the closing word of a cut packet
   ``out_error``            out        M         egress           Packet cut by a reset
   ``out_data``             out        32 M      egress           Words, port j in bits 32j+31:32j
   ``stat_phase``           out        1         core             High while the statistics clock is high
   ``stat_req``             in         1         statistics       Read request
   ``stat_addr``            in         STAT      statistics       Queue number and counter select
   ``stat_ack``             out        1         statistics       Read data valid
   ``stat_data``            out        32        statistics       Counter value
   =======================  =========  ========  ===============  ==============================================

Clocks and modes
----------------

.. table:: Clocks

   ==============  ===============================  ==================================================
   Clock           Source                           Period
   ==============  ===============================  ==================================================
   core            ``clk_core`` pin                 ``core_period``
   egress          ``clk_egress_a`` in functional   ``egress_a_period``
                   mode, ``clk_egress_b`` in
                   alternate mode
   statistics      core clock divided by two        2 x ``core_period``
   ==============  ===============================  ==================================================

The periods are parameters of the constraints and are set by the flow. The
egress clock is unrelated to the core clock in both modes.

The egress clock mux is an ``AO22x2_ASAP7_75t_R`` cell inside the wrapper
``pb_clock_mux``. Its flat instance name is ``u_egress_clock_mux.u_mux``.
``egress_clock_select`` is 0 in the functional mode and 1 in the alternate mode.
It must not change while the block runs, because the mux is not glitch-free.
Define each mode with ``set_case_analysis`` on ``egress_clock_select``.

The statistics clock comes from a divider flip-flop on the core clock followed
by the buffer ``u_stats_clock_buffer`` (``BUFx4_ASAP7_75t_R``). Define the
generated clock on the buffer output pin ``u_stats_clock_buffer/Y``, divided by
two from ``clk_core``. The divider has no reset, so a core reset does not stop
the statistics clock.

Paths between the core and statistics domains are synchronous. The core domain
knows the divider phase and changes the hand-over registers only on the core
edge between two statistics edges, also while it is in reset. A statistics
rising edge therefore never sees them change, so the constraints move the hold
check of paths from the hand-over registers back one statistics cycle. This is
the only exception between the two domains. Setup keeps its one core period.
Paths between the core and egress domains pass only through the FIFO
synchronizers and the FIFO storage read, and need a clock-group or
maximum-delay constraint.

.. table:: Clock crossings

   =====================  =================  ==================================  ===============
   From                   To                 Signals                             Scheme
   =====================  =================  ==================================  ===============
   core                   egress             FIFO write pointer, flush request   two flops, Gray
   egress                 core               FIFO read pointer, flush need, ack  two flops, Gray
   core                   egress             FIFO storage words                  guarded by the pointers
   core                   statistics         hand-over counts and bank enables   synchronous
   =====================  =================  ==================================  ===============

Resets
------

Each reset pin is asserted asynchronously and released on the second rising
edge of its own clock by a two-flop synchronizer. These six flip-flops are the
only ones with an asynchronous reset. Every other control register has a
synchronous reset from its domain's synchronized reset. Wide data registers
(input data, staging buffers, cell registers, FIFO storage, link table) have
none.

No port accepts a transfer while the logic behind it is in reset. ``in_ready``
is low while the core domain is in reset, ``out_valid`` is low while the egress
domain is in reset, and ``stat_ack`` is low while the statistics domain is in
reset. Each of these outputs is gated by the synchronized reset, so it falls as
soon as the reset pin is asserted. A port takes a transfer in the first cycle
after its reset ends.

.. table:: Effect of one reset alone

   ==========  ===========================================================================
   Reset       Effect
   ==========  ===========================================================================
   core        Every queue and every cell is freed, and packets being received are
               lost. The FIFOs are flushed on both sides. A packet that has started on
               an egress port is closed with an ``out_error`` word. Statistics counters
               keep their values, but counts not yet handed over are lost.
   egress      The egress side of every FIFO and every output register is cleared.
               A packet being sent stops with no closing word, so a receiver in the
               egress domain must discard its partial packet on this reset. Until
               the FIFOs have been flushed, the core side keeps scheduling packets
               and discards them, and they count as dequeued. No packet in a queue
               is lost otherwise.
   statistics  Every counter is cleared. Counts handed over during the reset are lost.
               No packet is lost.
   ==========  ===========================================================================

The FIFO flush is a handshake. The core side stops writing and raises a flush
request, either on a core reset or when the egress side reports that it came
out of reset. The egress side holds its read pointer at zero and acknowledges.
The core side then returns its write pointer to zero and drops the request, and
writes again once the acknowledge has dropped. Each pointer jumps to zero only
while the other side is not using it. The handshake takes about ten cycles of
the slower clock after the last reset ends.

SRAMs
-----

.. table:: SRAM instances (full configuration)

   ===============================  ===================  =====  ==================================================
   Flat instance name               Macro                Count  Contents
   ===============================  ===================  =====  ==================================================
   ``bank[b].u_data_bank``          ``fakeram7_256x32``  8      Word b of every cell, at the cell pointer
                                                                (b from 0 to 7)
   ``egress[j].u_descriptor_ram``   ``fakeram7_64x21``   4      Descriptors of egress port j (j from 0 to 3),
                                                                queue q at addresses 16 q to 16 q + 15
   ===============================  ===================  =====  ==================================================

The data banks share address, chip enable and write enable. Only address bits
``CELL_BITS-1:0`` are used. Each descriptor SRAM is accessed at most once per
core cycle, by either a descriptor write or a scheduler read. The reduced
configuration has ``bank[0].u_data_bank`` and ``egress[0].u_descriptor_ram``,
with two queues of 32 descriptors.

Clock gates
-----------

Every clock gate is an ``ICGx1_ASAP7_75t_R`` inside the wrapper
``pb_clock_gate``, with its test enable tied low. The flat name of each cell
ends in ``.u_icg``.

.. table:: Clock gates

   =================================================  ==========  =====  =====================================================
   Instance                                           Clock       Count  Enabled when
   =================================================  ==========  =====  =====================================================
   ``ingress[i].u_ingress.stage[r].u_row_gate``       core        32     A packet word is stored into staging row r
   ``egress[j].u_cell.u_cell_gate``                   core        4      A cell is loaded or a word is shifted out
   ``egress[j].u_scheduler.u_deficit_gate``           core        4      Reset, the scheduler moves to the next queue, or a
                                                                         packet's length is charged, one cycle after its
                                                                         head descriptor is read
   ``egress[j].u_fifo.store[k].u_entry_gate``         core        32     A word is pushed into FIFO entry k
   ``u_statistics.queue[n].u_bank_gate``              statistics  16     Reset, or the hand-over for queue n is not zero
   =================================================  ==========  =====  =====================================================

The counts are for the full configuration (88 gates). The reduced configuration
has 10. Every enable is computed from registered state. The enable of a
statistics gate comes from a core-domain register through the synchronous
crossing.

Parameters
----------

.. table:: Parameters

   ================  =================================  ====================  ===================
   Parameter         Meaning                            ``pktbuf``            ``pktbuf_small``
   ================  =================================  ====================  ===================
   ``NUM_IN``        Ingress ports                      4                     2
   ``NUM_OUT``       Egress ports, a power of two       4                     1
   ``NUM_BANKS``     Data banks, words per cell         8                     1
   ``QUEUES``        Queues per egress port, a power    4                     2
                     of two from 2 to 64
   ``CELL_BITS``     Cell pointer width, at most 8      7                     6
   ``FIFO_DEPTH``    Egress FIFO words, a power of two  8                     4
                     of at least 4
   ``QUANTUM_BITS``  Width of one quantum               12                    12
   ``QUANTA``        Quantum of queue q in words, in    512, 256, 128, 64     64, 32
                     bits q x 12 + 11 to q x 12
   ================  =================================  ====================  ===================

The buffer holds ``NUM_BANKS`` x 2\ :sup:`CELL_BITS` words (1024 and 64). A
packet longer than the buffer can never be stored, so it is always dropped.

Expected long paths
-------------------

The following paths are long by design and are the ones that close last:

* the write decision, from the granted writer's registers and the queue's
  full flag to ``ce_in`` and ``we_in`` of the data banks and the descriptor
  SRAM, and on to the allocator's owner registers,
* the slot arbiter, from the schedulers' requests through the grant to
  ``ce_in`` and ``addr_in`` of the descriptor SRAMs and to the queue pointers,
* the head cell pointer, from ``rd_out`` of a descriptor SRAM through the read
  selection to ``addr_in`` of the data banks, which is an SRAM-to-SRAM path,
* the same ``rd_out`` into the packet length register of the egress port,
* ``rd_out`` of the data banks into the egress cell registers,
* the enables of the deficit gates, which depend on the queue occupancy and the
  deficit of the current queue,
* the enables of the FIFO entry gates and cell register gates, which depend on
  the FIFO full flag and the state of the cell register.

Period and utilization
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk_core``
     - 750 ps (``pktbuf_small``: 560 ps)
     - pin
   * - ``clk_stats``
     - 2 x ``clk_core``
     - ``clk_core`` divided by two
   * - ``clk_egress_a``
     - 1100 ps
     - pin, functional mode
   * - ``clk_egress_b``
     - 1400 ps
     - pin, alternate mode

The core period is set so that the stock flow's setup WNS at the slow corner,
with every repair step on, lands between 5 and 10% of the period once routed.
The worst paths of this block end at the descriptor SRAM enables and at the
deficit registers behind their gates, and their slack is set less by the
period than by the skew that the tree's latency balancing leaves between the
gated and SRAM branches and the plain registers. The balancing inserted 27 to
42 delay buffers on the core clock from run to run, and the core skew at the
registers ranged from 90 to 247 ps at the slow corner. The period was set on
an earlier configuration of 256 cells with 32-bit counters, which had about
60,000 cells routed. There, with repair of every failing endpoint after
global routing, the routed WNS was -119.4 ps at 765 ps
(15.6%) and -82.7 ps at 750 ps (11.0%). At 790 ps the post-tree repair
already left only -23.3 ps (3%). No period has yet landed in the window. The
constraints keep 750 ps, the nearest. The baseline is the routed 750 ps
result of the configuration in the Parameters table, 41,495 cells at
synthesis and 45,520 routed, whose setup WNS of -57.2 ps (7.6%) lies in
the window.

The post-tree repair covers the worst 5% of the failing endpoints, not all of
them, because at 750 ps the repair of every one took 2 h 33 min (2,277
failing endpoints at its start) against 2 h 13 min at 5%, with the same WNS.
Every other repair step covers every failing endpoint.

The reduced configuration has its own period, because its SRAM and gate
paths are short: its routed baseline had no failing target at 600 ps or
above, and two at 560 ps.

The egress periods are set by the CRC of the egress output, about 870 ps after
placement, with margin for the egress tree. The statistics counters have two
core periods.

The flow sizes the core for 58% utilization of the synthesized design. At 55%
the routed baseline had 60.6% as signoff reports it, so the buffering, the
clock tree and the repair add about a tenth. At 58% the routed 750 ps
baseline of the earlier configuration had 64.3%, inside the 63 to 67% aimed
at.
Scheduler drop
--------------

The scheduler drop (``pktbuf_drop``) is a netlist drop of the full
configuration that changes the output scheduler of every egress port. One queue
is served by strict priority ahead of deficit round robin, and a packet's
length is charged in the cycle its descriptor is read, straight from the read
data of the descriptor SRAM. The top is still ``pktbuf``. Its ports, clocks,
resets, SRAM and clock-gate instances, and everything outside the scheduler,
are as described in the sections above. The drop is built in the full
configuration only.

Service order
~~~~~~~~~~~~~

Queue 0 of each egress port has strict priority. Whenever the scheduler can
start a packet and queue 0 holds a descriptor, it starts the packet at the head
of queue 0. A packet of queue 0 is never charged and changes no counter. The
quantum of queue 0 in ``QUANTA`` is not used.

Queues 1 to ``QUEUES`` - 1 share the remaining service by deficit round robin
in its surplus form, visited in that order and back to queue 1. When the
scheduler moves to a queue, it adds the queue's quantum to that queue's
counter. It starts packets from the queue while the counter is above zero, and
subtracts each packet's length in the cycle its descriptor is read. The
scheduler moves on when one of these queues holds a descriptor and the visited
queue is empty or its counter is zero or below. A descriptor being written
counts as held in that cycle, unless it is written to the visited queue, which
would otherwise be left just before it could use its counter. A counter left
below zero carries over to the next round, and a queue that is empty when the
scheduler leaves it loses its counter. After a core reset every counter is zero
and the scheduler is at queue 1.

Queue 0 can hold back the other queues for as long as it receives packets, so
you must limit the traffic sent to it.

Scheduler timing
~~~~~~~~~~~~~~~~

.. table:: Start of one packet in the drop

   =====  ===============================================================================
   Cycle  Event
   =====  ===============================================================================
   t      The request is granted. The descriptor SRAM is read at the head of queue 0
          if it holds a descriptor, otherwise at the head of the visited queue.
   t + 1  The descriptor is on ``rd_out`` and its head cell pointer addresses the data
          banks. For a round-robin packet the length on ``rd_out`` is subtracted from
          the visited queue's counter. The scheduler neither moves on nor asks for a
          slot in this cycle.
   t + 2  The scheduler decides on the charged counter, one cycle earlier than in the
          original block, where the charge is made in this cycle.
   =====  ===============================================================================

A move that a write allows is made in the cycle of the write, so the next
queue has its quantum one cycle before the written descriptor is counted in its
queue.

The counters stay behind ``egress[j].u_scheduler.u_deficit_gate``. In the drop
the gate is enabled on reset, when the scheduler moves to the next queue, and
in cycle t + 1 of a round-robin packet.

Expected long paths of the drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop adds these paths to those listed under Expected long paths:

* ``rd_out`` of a descriptor SRAM, through the subtraction of the length, to
  the counters behind the deficit gate, within the read cycle,
* the occupancy of queue 0, through the choice of queue, to ``addr_in`` of the
  descriptor SRAM and to the queue pointers, and through the request to the
  slot arbiter and ``ce_in``,
* the write decision, which also drives ``ce_in`` of the descriptor SRAM,
  through the decision to move on to the enable of the deficit gate, the
  visited queue register and the counters.

The decision to move on is taken from the registered counters and the write
decision, so ``rd_out`` does not reach the deficit gate's enable.

Layout of the drop
~~~~~~~~~~~~~~~~~~

The drop is laid out with the packet buffer's period, constraints, floorplan,
repair settings and the block owner's tree constraints as they are, and the
tool runs on it with the packet buffer's settings. Only the scheduler's source
is replaced. Build it with these targets:

.. table:: Targets of the drop

   ==================================  ====================================================
   Target                              Result
   ==================================  ====================================================
   ``make pktbuf_drop-cts``            Database after the tree and the post-tree repair
   ``make pktbuf_drop-baseline``       Routed baseline and its GDS
   ``make pktbuf_drop-signoff-base``   signoff's timing, layout, logic, DRC and LVS checks
                                       of the baseline
   ==================================  ====================================================

The results are written to ``build/pktbuf_drop/results/asap7/pktbuf_drop/base``.

Testbench of the drop
~~~~~~~~~~~~~~~~~~~~~

The testbench top ``pktbuf_drop_tb`` runs the same sequence and the same four
runs as ``pktbuf_tb``, in both clock mux modes, with the priority rule turned
on in the reference model. In the scheduling phase of each egress port every
queue is filled with 32-word packets while the port is held, and then released.
The testbench then checks the following:

* once the first packet has left, no packet of queues 1 to 3 leaves while
  queue 0 still has a packet waiting,
* while each of the other round-robin queues has at least three packets
  waiting, a round-robin queue sends at most its quantum divided by the packet
  length, rounded up, in a row (8, 4 and 2 packets for queues 1 to 3),
* at least one such run reaches two packets.

The testbench sees the order of service only, so the cycle in which the charge
is made is not checked at the ports.
