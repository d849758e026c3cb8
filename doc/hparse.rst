Header parser
=============

The header parser (``hparse``) takes packet headers on one or more lanes,
finds the Ethernet, VLAN, IPv4, IPv6 and transport fields in each, looks them
up in three tables and emits one result record per packet. The tables are held
in single-port SRAM macros of the IHP SG13G2 kit, and every lane has its own
copy of each table. You write the tables through an update port on a second
clock, the table clock, and the updates cross into the parse clock through an
asynchronous FIFO.

The reduced top ``hparse_small`` instantiates ``hparse`` with smaller
parameters. It has the same ports, with widths that follow its parameters.

Operation
---------

Header input
~~~~~~~~~~~~

Every lane has a valid/ready stream of 64-bit words on the parse clock. A word
is transferred on a rising edge of ``clk_parse`` at which both ``in_valid`` and
``in_ready`` are high. You may lower ``in_valid`` before the word is taken.
A packet is a run of words ending with a word that has
``in_last`` set. Byte 0 of a word is its most significant byte, in bits 63:56,
so the header bytes arrive in network order. Only the first ``HEADER_WORDS``
words of a packet are parsed, and the rest are taken and dropped. Words that
never arrive read as zero.

The pins are registered before use. ``in_ready`` is low from the cycle after a
last word until the header has entered the lane's pipeline, so expect it to
drop for at least two cycles after every packet.

Parsing
~~~~~~~

The lane reads the fields below. Offsets are in bytes from the start of the
header.

* The EtherType at 12. If it is ``0x8100`` or ``0x88A8``, a tag follows, its
  VLAN ID (low 12 bits of bytes 14 and 15) is reported, and the EtherType moves
  to 16. If that is ``0x8100``, a second tag follows and the EtherType moves to
  20. At most two tags are read.
* An EtherType of ``0x0800`` is IPv4. The header is IPv4 (kind 1) when its
  version is 4 and its IHL is at least 5, and bad (kind 3) otherwise. The
  protocol, the source and destination addresses and the fragment offset are
  read, and the transport header starts IHL x 4 bytes after the network header.
* An EtherType of ``0x86DD`` is IPv6 (kind 2) when ``IPV6`` is set and the
  version is 6, and bad (kind 3) when the version is not 6. The next header
  field and both addresses are read, and the transport header starts 40 bytes
  after the network header. Extension headers are not followed. With ``IPV6``
  clear, ``0x86DD`` is any other EtherType (kind 0).
* Any other EtherType is kind 0.

The selector is the protocol (IPv4), the next header (IPv6), or the low byte of
the EtherType (kinds 0 and 3).

Lookups
~~~~~~~

Each packet is looked up in three tables, one after another.

#. The protocol table is read at ``{kind, selector}``. Its entry says whether
   the packet has ports, where they lie, how the destination key is formed,
   and the packet's class.
#. The destination table is a two-way hash table. The key is hashed twice, and
   each hash indexes one way. A way hits when its entry is valid and its tag
   equals the packet's tag. Way 0 wins when both hit.
#. The action table is read at the action index of the hitting entry, or at the
   packet's class on a miss.

When the protocol entry has its ports bit set and the packet is IPv4 or IPv6
and not a fragment, the ports are the four bytes at the transport header plus
twice the entry's port step (source port first). Otherwise the ports are zero.
The short flag is set when those four bytes reach past the parsed words (at
most ``HEADER_WORDS``). It is clear when the ports are not read.

.. table:: Destination key, by key mode

   ====  ================  =======================================================
   Mode  Name              Key (most significant first)
   ====  ================  =======================================================
   0     MAC               mode, kind, 8 zero bits, destination MAC, VLAN ID, 32 zero bits
   1     IP destination    mode, kind, 8 zero bits, destination address, zero field, 32 zero bits
   2     Flow              mode, kind, selector, source address, destination address, ports
   3     IP source         mode, kind, 8 zero bits, source address, zero field, 32 zero bits
   ====  ================  =======================================================

Each address field, the VLAN ID and the zero field is ``F`` bits wide (128
with ``IPV6``, 48 without), with the value in its low bits and zeros above.
The key is 2F + 44 bits. Addresses are zero for kinds 0 and 3.

Hash A uses the polynomial ``0x04C11DB7`` and hash B uses ``0x1EDC6F41``. Each
is a 32-bit CRC over the key, most significant bit first, starting from
``0xFFFFFFFF``, with no reflection and no final inversion. Way 0 is indexed by
the low ``DT_ADDR_BITS`` bits of hash A and way 1 by those of hash B. The tag
is hash A bits 31:20 followed by hash B bits 31:21. Two keys with the same
index and tag are not told apart.

Results
~~~~~~~

Every lane has a valid/ready result stream on the parse clock. A record is
transferred on a rising edge at which ``out_valid`` and ``out_ready`` are both
high. Once ``out_valid`` is high, it and ``out_result`` stay unchanged until
the record is taken or the parse domain is reset.
Records of one lane leave in the order the packets arrived. A lane takes
a packet into its pipeline only when a result entry is free for it, so
``out_ready`` can stay low for as long as you like without loss.

.. table:: Result record

   =========  ======================================================
   Bits       Field
   =========  ======================================================
   165:150    Epoch (see Updates)
   149:148    Kind (0 other, 1 IPv4, 2 IPv6, 3 bad IP header)
   147:146    Number of tags
   145:134    VLAN ID of the first tag, or zero
   133:126    Selector
   125        Fragment (kind 1 with a nonzero fragment offset)
   124        Short
   123        Hit
   122        Hitting way (0 on a miss)
   121:118    Class
   117:112    Flags of the protocol entry
   111:96     Source port
   95:80      Destination port
   79:48      Value of the hitting destination entry, or zero
   47:0       Action entry
   =========  ======================================================

Tables
------

.. table:: Table entries

   ===========  =====  =======  ========  ============================================
   Table        Index  Entries  Width     Fields
   ===========  =====  =======  ========  ============================================
   0 protocol   10     1024     16        15 ports, 14:12 port step, 11:10 key mode,
                                          9:6 class, 5:0 flags
   1 way 0      D      2^D      64        63 valid, 62:40 tag, 39:32 action index,
                                          31:0 value
   2 way 1      D      2^D      64        as way 0
   3 action     8      256      48        free for your own use
   ===========  =====  =======  ========  ============================================

``D`` is ``DT_ADDR_BITS``. Entries 0 to 15 of the action table are the miss
actions of the 16 classes, and a destination entry may point at any entry.

The SRAMs are not cleared by any reset. You must write every entry after power
up before you rely on a lookup.

Updates
~~~~~~~

You write one entry per transfer on the update port, which is a valid/ready
stream on the table clock. You may lower ``upd_valid`` before the update is
taken. ``upd_table`` selects the table, ``upd_address``
the entry (only its low bits are used), and ``upd_data`` the value (only its
low bits for the narrower tables). The update FIFO holds ``UPDATE_DEPTH``
updates.

On the parse side an update takes a whole pipeline slot in every lane at once,
and at most every other slot goes to updates. The update is written into its
table when the slot reaches that table's stage, so every packet that entered
the pipeline before the update sees the old entry in every table, and every
packet after it sees the new one. A lookup never sees part of an update, and
when an update to an entry meets a lookup of the same entry, the lookup sees
the old or the new entry whole, depending only on which of the two entered
the pipeline first.

The epoch tells you which. It counts the updates that have entered the parse
pipeline since the parse domain last left reset, modulo 2\ :sup:`16`, and a
result with epoch ``e`` saw every table as written by exactly the first ``e``
of them. Updates are written in the order you sent them.

Resets
------

Each reset is asserted asynchronously and released on the third rising edge
of the clock it resets, through a two-flop synchronizer and one more
flip-flop. ``rst_parse_n`` resets the lanes and the update slots through
``u_parse_reset``. The update FIFO has its own pair of synchronizers, one on
each clock, both driven by the AND of the two pins, so that both sides of the
FIFO are reset whenever either pin is low. The table domain holds nothing but
the FIFO's write side. These six flip-flops are the only ones with an
asynchronous reset. Control registers have a synchronous reset, and data
registers have none. Hold each reset pin low for at least two cycles of the
slower clock, because the FIFO's pointers return to zero only while both of
its sides are in reset together.

Only the ports see a reset at once. All other logic takes it from the third
flip-flop in each synchronizer, which samples the second stage and has no
asynchronous reset, so the logic enters reset on the first rising edge of its
clock after the pin falls. The ports are held in reset until this flip-flop
releases, so both leave reset on the same edge. The read side of the update
FIFO leaves reset one parse cycle later, so that the write pointer's return to
zero has passed its synchronizer first.

No port accepts a transfer while the logic behind it is in reset. ``in_ready``
and ``out_valid`` are low while the parse domain is in reset. ``upd_ready`` is
low from the fall of either reset pin until the FIFO's table-side reset ends.
Each falls as soon as its reset pin is asserted. ``in_ready``
is high in the first parse cycle after the parse reset ends, and ``upd_ready``
in the first table cycle after the FIFO's table-side reset ends, so each port
takes a transfer in that cycle. An update taken before the parse domain has
left reset waits in the FIFO and is the first update that the new epoch counts.

.. table:: Effect of one reset alone

   ======  =============================================================================
   Reset   Effect
   ======  =============================================================================
   parse   Every packet in the lanes and every result not yet taken is lost. The update
           FIFO is emptied, and updates in it or in the parse pipeline are lost. The
           epoch returns to zero. Table entries not touched by a lost update are kept.
   table   The update FIFO is emptied, and the updates in it are lost. Updates already
           in the parse pipeline are written. The lanes keep running and the epoch
           keeps counting.
   ======  =============================================================================

A reset loses at most a tail of the updates you sent, never one in the middle.
After either reset, send again every update sent after the last one that a
result has confirmed. A result with epoch ``e`` confirms that ``e`` updates
have entered the pipeline since the parse domain last left reset.

Ports
-----

``L`` is ``NUM_LANES``.

.. table:: Ports

   ===============  =========  =======  =====  ====================================================
   Port             Direction  Width    Clock  Description
   ===============  =========  =======  =====  ====================================================
   ``clk_parse``    in         1               Parse clock
   ``clk_table``    in         1               Table clock
   ``rst_parse_n``  in         1        async  Parse reset, active low
   ``rst_table_n``  in         1        async  Table reset, active low
   ``in_valid``     in         L        parse  Word valid, one bit per lane
   ``in_ready``     out        L        parse  Lane takes a word
   ``in_last``      in         L        parse  Last word of a packet
   ``in_data``      in         64 L     parse  Words, lane i in bits 64i+63:64i
   ``out_valid``    out        L        parse  Result valid
   ``out_ready``    in         L        parse  Receiver takes a result
   ``out_result``   out        166 L    parse  Result records, lane i in bits 166i+165:166i
   ``upd_valid``    in         1        table  Update valid
   ``upd_ready``    out        1        table  Update port takes an update
   ``upd_table``    in         2        table  Table (0 protocol, 1 way 0, 2 way 1, 3 action)
   ``upd_address``  in         10       table  Entry
   ``upd_data``     in         64       table  Entry value
   ===============  =========  =======  =====  ====================================================

Clocks
------

The parse and table clocks are unrelated, and any ratio between them works.
The testbench runs the table clock from a quarter of the parse period to about
four times it, with both periods drifting during a run. Updates are taken at
most once per table cycle and written at most once every two parse cycles.

.. table:: Clock crossings

   =========  =====  ====================================================  ======================================
   From       To     Signals                                               Scheme
   =========  =====  ====================================================  ======================================
   table      parse  Update FIFO write pointer                              Gray code, two flops (``u_to_read``)
   parse      table  Update FIFO read pointer                               Gray code, two flops (``u_to_write``)
   table      parse  Update FIFO entries, into the carry registers and      Read only once the synchronized write
                     the protocol table's write port                        pointer shows them written
   both pins  both   Update FIFO resets                                     Reset synchronizers
                                                                            ``u_update_parse_reset`` and
                                                                            ``u_update_table_reset``
   =========  =====  ====================================================  ======================================

Each Gray pointer is kept in a register of its own. A pointer returns to zero
only in reset, while the other side is also held in reset and ignores its
synchronizer, so a multi-bit change is never used. Paths between the two clocks
pass only through these crossings and need a clock-group or maximum-delay
constraint. There is no multicycle or false path inside either clock.

SRAMs
-----

.. table:: SRAM instances (full configuration)

   =============================================================  ====================================  =====
   Flat instance name                                             Macro                                 Count
   =============================================================  ====================================  =====
   ``lane[i].u_lane.u_protocol_table.m1024x16.u_macro``           ``RM_IHPSG13_1P_1024x16_c2_bm_bist``  2
   ``lane[i].u_lane.way[w].u_destination_table.m512x64.u_macro``  ``RM_IHPSG13_1P_512x64_c2_bm_bist``   4
   ``lane[i].u_lane.u_action_table.m256x48.u_macro``              ``RM_IHPSG13_1P_256x48_c2_bm_bist``   2
   =============================================================  ====================================  =====

``A_DLY`` is tied high, the BIST port is tied off and the bit mask is all
ones. The reduced configuration has one lane, so four SRAMs, with its
destination ways in ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (block ``m64x64``).
Every read and every write of a table happens in its own pipeline stage, and a
read and a write never meet in one cycle.

Clock gates
-----------

Every clock gate is an ``sg13g2_lgcp_1`` inside the wrapper ``hp_clock_gate``.
The flat name of each cell ends in ``.u_icg``. Every enable but one comes
from registers, one stage ahead of the bank it gates. The match gate's enable
is the tag compare of both destination ways, so it starts at the SRAMs'
``A_DOUT`` and is one of the block's long paths. On a miss the stage 4 value
bank keeps its old contents, and the result record gives zero in its place.

.. table:: Clock gates

   ========================================================  =====  =====  ===============================================
   Instance                                                  Clock  Count  Enabled when
   ========================================================  =====  =====  ===============================================
   ``lane[i].u_lane.u_intake.word[w].u_word_gate``           parse  24     Header word w is written, or word 0 clears
                                                                           the later words
   ``lane[i].u_lane.u_s1_gate`` to ``u_s4_gate``             parse  8      A packet enters that stage
   ``lane[i].u_lane.u_match_gate``                           parse  2      A packet in stage 3 hits either way
   ``lane[i].u_lane.u_results.store[e].u_entry_gate``        parse  8      A result is written into entry e
   ``carry_stage[s].u_carry_gate``                           parse  3      An update for a later table moves down
   ``u_update_fifo.store[e].u_entry_gate``                   table  4      An update is written into entry e
   ========================================================  =====  =====  ===============================================

The counts are for the full configuration (49 gates). The reduced
configuration has 20.

Parameters
----------

.. table:: Parameters

   ================  ==========================================  ===========  =================
   Parameter         Meaning                                     ``hparse``   ``hparse_small``
   ================  ==========================================  ===========  =================
   ``NUM_LANES``     Lanes, each with its own table copies       2            1
   ``HEADER_WORDS``  Words of a header that are parsed           12           6
   ``IPV6``          Parse IPv6 and key on 128-bit addresses     1            0
   ``DT_ADDR_BITS``  Index bits of each destination way          9            6
                     (6, 8, 9 or 10)
   ``RESULT_DEPTH``  Result entries per lane, a power of two     4            2
   ``UPDATE_DEPTH``  Update FIFO entries, a power of two, at     4            4
                     least 4
   ================  ==========================================  ===========  =================

Size
----

The stock flow's synthesis (ABC's area script against the parse period,
SRAMs by their views) gives the counts below, with the SRAM instances. The
floorplan then removes ABC's buffers and adds a tie cell for every
flip-flop without a reset, because every flip-flop of the kit has a reset
pin.

.. table:: Flow size (full configuration)

   ===========================  ======
   Figure                       Count
   ===========================  ======
   Cells from synthesis         34,758
   ABC's buffers, removed       5,741
   Tie cells added              6,969
   Flip-flops                   5,700
   Clock gates                  49
   ===========================  ======

Each destination hash bit is written as the parity of a fixed set of key
bits, computed at elaboration. The bit-serial form of the CRC's definition
synthesized to a chain of about 300 stages, 50 ns at the slow corner.

Periods
-------

.. table:: Periods

   =============  ========  =================================================
   Clock          Period    Source
   =============  ========  =================================================
   ``clk_parse``  9.6 ns    pin (8.5 ns in the reduced configuration)
   ``clk_table``  12.5 ns   pin
   =============  ========  =================================================

The first estimate of the parse period was 10 ns, from synthesis and the
SRAM Liberty figures. At the slow corner the SRAM clock-to-output is about
6.4 ns (3.8 ns at typical), and the longest paths start at the destination
ways' outputs and run through the tag compare, about 1.5 ns of logic after
the SRAM.

At 10 ns the stock flow's routed and extracted baseline had a slow-corner
WNS of -968 ps (9.7% of the period, on output ports), and both match gates'
enables failed (-873 and -814 ps), but no SRAM input failed. The worst was
the action table's ``A_ADDR`` at +223 ps, whose path starts at the same
destination-way outputs as the match gate's enable. The repair after global
routing had left the match gates' enables 0.6 ns short on the same kind of
path, so it closes little there. The parse period is therefore 9.6 ns,
400 ps shorter, which puts the action-table addresses about 180 ps short
before that repair. The WNS then lies outside 5 to 10% of the period, since
the output ports and the match gates fail by more than the SRAM inputs. The
table clock clocks only the write side of the update FIFO, and its period is
free.

Expected long paths
-------------------

The following paths are long by design and are the ones expected to close
last:

* ``A_DOUT`` of both destination ways through the tag compare to ``A_ADDR`` of
  the action table, an SRAM-to-SRAM path,
* ``A_DOUT`` of the protocol table through the port select and the key mux into
  the stage 2 key register,
* the stage 2 key through both CRC trees to ``A_ADDR`` of the destination ways,
* the parse register through the tag and EtherType decode to ``A_ADDR`` of the
  protocol table,
* ``A_DOUT`` of both destination ways through the tag compare to the match
  gate's enable.
