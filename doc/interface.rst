======================
Banksia-MCDP interface
======================

The block (module ``mcdp``) takes 64-byte requests from two mesh ports and
spreads them over eight DDR5 subchannels. Each subchannel has a scheduler
port, on which the block announces requests and the memory controller's
scheduler calls them, and a DFI port to its PHY slice. Configuration and
status are on a 32-bit AHB-Lite slave. This document gives what can be seen
at these ports and in the registers. The design behind them is in the plan.

Conventions
===========

- ``mesh<p>_`` (p = 0, 1) and ``ahb_`` ports are on ``fclk`` (1.5 GHz).
- Subchannel s (0 to 7) belongs to channel c = s / 2. Its ``sch<s>_`` and
  ``dfi<s>_`` ports are on ``dclk<c>`` (700 MHz). The five clocks are
  asynchronous to each other.
- A transfer on a valid/ready pair happens at a rising edge where both are 1.
- The block drives its outputs from registers. A ready output therefore does
  not depend on the valid input of the same cycle.
- A line is 64 bytes (512 bits) and has two 32-byte halves. Half h is bits
  256h+255:256h of a data bus. Bit h of a sector mask asks for half h. A mask
  with one bit set is a burst chop (BC8).
- Line addresses are byte address bits 39:6 (34 bits).
- Tag and credit counts follow from ``TRACKER_DEPTH`` = 40, the partition's
  only size parameter, which keeps its default.

Top ports
=========

Pin edges are those of the floorplan in the plan.

Clocks, resets and scan
-----------------------

=====================  ===  =====  ============================  ==========================================
Port                   Dir  Width  Edge                          Description
=====================  ===  =====  ============================  ==========================================
``fclk``               in   1      north-east corner             Block clock, 1.5 GHz
``fclk_rst_n``         in   1      north                         Block reset, low active
``dclk<c>``            in   1      south, between partitions     Clock of channel c (0 to 3), 700 MHz
                                   2c and 2c+1
``dclk<c>_rst_n``      in   1      south, beside ``dclk<c>``     Reset of channel c, low active
``scan_en``            in   1      north                         Scan shift enable
``scan_in``            in   12     north (7:0), south (11:8)     Chain inputs. Chains 0 to 7 are on
                                                                 ``fclk``, chain 8+c on ``dclk<c>``.
``scan_out``           out  12     north (7:0), south (11:8)     Chain outputs
=====================  ===  =====  ============================  ==========================================

The reset inputs are asserted asynchronously and released synchronously inside
the block. Their effects and minimum lengths are given under Resets.

Requests need no least ``dclk<c>`` rate. A subchannel's request crossing has
a place for each of its credits, so it holds every request sent to it however
slowly its ``dclk`` side takes them. A slower ``dclk<c>`` lowers the rate of its
subchannels. Figures in ns in this document are given at the rated clocks.

Mesh ports
----------

Each of the two ports (p = 0, 1) has these signals, all on the north edge.

=========================  ===  =====  ==================================================
Port                       Dir  Width  Description
=========================  ===  =====  ==================================================
``mesh<p>_req_valid``      in   1      Request valid
``mesh<p>_req_ready``      out  1      Request accepted at this edge if valid is 1
``mesh<p>_req_write``      in   1      1 for a write, 0 for a read
``mesh<p>_req_id``         in   8      Request ID
``mesh<p>_req_addr``       in   34     Line address
``mesh<p>_req_sector``     in   2      Sector mask (00 is illegal)
``mesh<p>_req_data``       in   512    Write data, ignored for reads
``mesh<p>_rsp_valid``      out  1      Read response valid
``mesh<p>_rsp_ready``      in   1      Response taken at this edge if valid is 1
``mesh<p>_rsp_id``         out  8      ID of the read
``mesh<p>_rsp_data``       out  512    Read data. Halves not requested are 0.
``mesh<p>_rsp_error``      out  1      The line is bad or lost (see Request outcomes)
=========================  ===  =====  ==================================================

AHB-Lite
--------

All signals are on the north edge. The slave follows AMBA AHB-Lite with the
restrictions under Register access.

=================  ===  =====  ==================================================
Port               Dir  Width  Description
=================  ===  =====  ==================================================
``ahb_hsel``       in   1      Slave select
``ahb_haddr``      in   12     Byte address
``ahb_htrans``     in   2      Transfer type
``ahb_hwrite``     in   1      1 for a write
``ahb_hsize``      in   3      Transfer size, only 010 (32 bits) is accepted
``ahb_hwdata``     in   32     Write data
``ahb_hready``     in   1      Bus ready (previous transfer complete)
``ahb_hreadyout``  out  1      Slave ready
``ahb_hrdata``     out  32     Read data
``ahb_hresp``      out  1      0 OKAY, 1 ERROR
=================  ===  =====  ==================================================

Scheduler ports
---------------

Each subchannel s has these signals, all on the west edge, on ``dclk<s/2>``.

===========================  ===  =====  ==================================================
Port                         Dir  Width  Description
===========================  ===  =====  ==================================================
``sch<s>_ntc_valid``         out  1      Notice of a request
``sch<s>_ntc_tag``           out  6      Tracker tag (0 to 39)
``sch<s>_ntc_write``         out  1      1 for a write
``sch<s>_ntc_addr``          out  34     Line address
``sch<s>_ntc_sector``        out  2      Sector mask (01, 10 or 11)
``sch<s>_ntc_bank``          out  1      Mesh port of the request, which for a write is
                                         its write bank
``sch<s>_call_valid``        in   1      Call of a noticed tag
``sch<s>_call_tag``          in   6      Tag called
``sch<s>_rd_permit``         out  1      A read call is allowed at this edge
``sch<s>_flush_req``         out  1      The scheduler must drop its tags of s
``sch<s>_flush_ack``         in   1      Answer to ``flush_req``
===========================  ===  =====  ==================================================

DFI ports
---------

Each subchannel s has these signals, all on the south edge below partition s,
on ``dclk<s/2>``.

===========================  ===  =====  ==================================================
Port                         Dir  Width  Description
===========================  ===  =====  ==================================================
``dfi<s>_wrdata_en``         out  1      Write data valid at this edge
``dfi<s>_wrdata``            out  320    One half-line as eight 40-bit beats
``dfi<s>_rddata_valid``      in   1      Read data valid at this edge
``dfi<s>_rddata``            in   320    One half-line, same layout
===========================  ===  =====  ==================================================

Mesh protocol
=============

Requests
--------

A request transfers at a rising edge of ``fclk`` where ``req_valid`` and
``req_ready`` are both 1. Once the requester raises ``req_valid`` it keeps it
and the request fields stable until the transfer. A port accepts one request
per cycle while nothing stalls it. The block processes the requests of one
port in the order it accepted them.

A request that is sent to a subchannel must obtain these resources before it
leaves the port stage:

- a write slot of its port (writes, 64 per port),
- a reorder slot of its port (reads, 128 per port),
- a credit of its subchannel (72 per subchannel, ``TRACKER_DEPTH`` plus 32),
  returned when its tracker entry is released,
- for a read, fewer than 32 reads of its port outstanding at that subchannel,
  counted from the port stage until the line reaches the reorder bank,
- room in the subchannel's merge queue.

While one of these is missing the request waits in the port stage. It also
waits while the other port's stage holds an older request to the same line
(see Ordering). The stage holds four requests. The port goes on accepting
requests behind a waiting one until all four places are taken, and then holds
``req_ready`` low until the oldest leaves. While three places are taken,
``req_ready`` is also low in each cycle after one in which it was high with no
transfer. Reads that are answered at the port (an illegal mask or a disabled
subchannel) take a reorder slot but no credit. A reorder slot is freed once
its line has entered one of the port's two response registers, so a port can
hold up to 130 reads in its reorder slots and response registers, and four
more in its port stage.

When the heads of both port stages want the same subchannel and only one of
them can have a credit or a merge queue entry, the two ports take turns. A
request at the head that waits only for a credit therefore gets one of the
next two credits that its subchannel returns. It leaves the port stage at the
latest at the third ``fclk`` edge after the edge at which the partition raises
``credit_return`` for the second of them (Partition ports, Timing between top
and partition). How soon credits return depends on the scheduler's calls.

``req_ready`` is also low while the port's write bank has fewer than two free
write slots, while the port is disabled (``CTRL.port_enable``), during a block
reset, and from the moment any subchannel reports a channel reset until its
cleanup is done.

Subchannel hash
---------------

The subchannel of a request is the XOR of the 3-bit groups of its line address
that ``HASH.fold`` selects. Group g (0 to 10) is ``addr[3g+2:3g]``, and group
11 is ``addr[33]`` extended with two zeros. Group g takes part when
``HASH.fold[g]`` is 1. After reset all twelve groups take part.

Responses
---------

A read gets one response on the port that accepted it. A response transfers at
a rising edge where ``rsp_valid`` and ``rsp_ready`` are both 1, and the block
holds ``rsp_valid`` and the response fields until then. Responses with one ID
leave a port in the order their requests were accepted at that port, whatever
subchannels they went to. Responses with different IDs, and the two ports, are
not ordered against each other. Writes are posted and get no response.

For a chopped read the half that was not asked for is 0. When ``rsp_error`` is
1 the data is either the line as it was read (an uncorrectable line) or all 0
(no data), as given under Request outcomes.

Scheduler protocol
==================

An edge here is a rising edge of ``dclk<s/2>`` at the block's ports, and a
signal is "at edge k" when it is sampled there.

Notices
-------

A notice is an edge at which ``ntc_valid`` is 1. It gives the tag, direction,
line address, sector mask and bank of one request. There is at most one notice
per edge, and each allocation of a tag is noticed once. A request is noticed
only when it is eligible under the same-line rules (see Ordering), and among
eligible requests the lowest tag goes first. A tag is released when its
request completes (a write after its last half-line has been driven on DFI, a
read when its line has entered the partition's return buffer). A released tag
can be allocated and noticed again, lowest free tag first.

Calls
-----

The scheduler calls a noticed tag once, with ``call_valid`` and ``call_tag``,
at most one call per edge. A call at edge k is legal when the tag was noticed
at an edge before k and has not been called since.

The block ignores and counts (partition ``ERR.bad_call`` and
``CALL_ERR_COUNT``) a call of a tag that is not allocated, not yet noticed or
already called, and any call while ``flush_req`` is 1. A call made at the
notice's edge or in the three edges before it is not legal, but the block may
serve it instead of ignoring and counting it.

Write timing
------------

For a write call at edge k the block drives ``dfi_wrdata_en`` = 1 with the
first half-line at edge k+14, where the PHY samples it. A full line sends its
second half at edge k+15.

======  ==================  ==================
Sector  Edge k+14           Edge k+15
======  ==================  ==================
11      half 0              half 1
01      half 0              not this write
10      half 1              not this write
======  ==================  ==================

``dfi_wrdata_en`` is 0 at edges where no write is due. The scheduler must
keep the DFI cycles of its writes apart, so a write call comes at least two
edges after a full-line write call and at least one edge after a chopped one.
A write call one edge after a full-line write call is counted as a spacing
breach (``ERR.spacing`` and ``CALL_ERR_COUNT``). The new line's first half
then takes the shared edge, and the older line's second half is dropped.

Spacing rule
------------

The scheduler must space one subchannel's write calls to the same bank
(``ntc_bank``) at least 4 edges apart (k' - k >= 4). Calls to different banks
have no such limit. A call that breaks the rule is served and counted
(``ERR.spacing`` and ``CALL_ERR_COUNT``), and its line may miss its edge (see
Ordering, late write line).

Each partition has eight landing places, which both banks share, and each
bank has a queue of eight calls waiting for their lines. Only a long breach
of the rule fills them. A call that finds its bank's queue full is served as
a late line at its edges, and its tag is released after its last poisoned
half or once its call has entered the queue, whichever is later. While a
breach holds the places and queues, a write call of either bank may be late,
up to 170 edges after the last breaching call. This bound holds while the
block serves each bank of the subchannel at its full rate, one line every
fourth ``fclk`` cycle. Write calls of other subchannels to the same write
bank can slow that rate and lengthen the time (subchannel partition plan,
Write path).

Reads
-----

A read call at edge k is allowed only if ``rd_permit`` was 1 at edge k. The
PHY returns the data of read calls in call order. A full read returns half 0
and then half 1 on two ``rddata_valid`` edges, which need not be adjacent. A
chopped read returns the half it asked for on one edge. The bench's PHY
returns data a fixed number of edges after the call. For a read called at
edge k, the PHY may return the first half at edge k+2 or later.

``rd_permit`` falls early enough that a read call made while it was 1 always
finds a place in the partition's 16-line return buffer. It is 0 during a reset
and while ``flush_req`` is 1. A read call made while ``rd_permit`` was 0 is
counted (``ERR.no_permit`` and ``CALL_ERR_COUNT``) and served if a place is
left. Otherwise its line is returned to the mesh with ``rsp_error`` = 1 and no
data, so its reorder slot still completes. A read call while ``flush_req`` is
1 is ignored and counts only as a bad call.

Read data that arrives while no read call is outstanding, or while
``flush_req`` is 1, is dropped.

Flush
-----

After any reset that reaches subchannel s, ``sch<s>_flush_req`` is 1, and it
is already 1 during the reset. While it is 1 the block ignores and counts
calls, drops DFI read data and holds ``rd_permit`` at 0. The handshake has
three phases:

1. The scheduler drops all its tags of s, waits until its read bursts on s
   have ended, and sets ``flush_ack`` to 1.
2. The block sets ``flush_req`` to 0 when it sees ``flush_ack`` at 1.
3. The scheduler sets ``flush_ack`` to 0.

The block sends no notice of s while ``flush_req`` or ``flush_ack`` is 1, so
the first notice after a flush comes after the scheduler has lowered
``flush_ack``. Requests for s are accepted and allocated during the flush and
noticed after it.

A reset during the handshake raises ``flush_req`` again. If ``flush_ack`` is
still 1 from the first flush, the block takes it as the answer and lowers
``flush_req`` again. This is safe, because no notice can reach the scheduler
between the two resets. The scheduler must still drop its tags of s whenever
it sees ``flush_req`` at 1.

DFI data layout
===============

A half-line on ``dfi<s>_wrdata`` or ``dfi<s>_rddata`` is eight beats. Beat b
(0 to 7) is bits 40b+39:40b, and device d (0 to 9) drives bits 4d+3:4d of each
beat. A symbol is one device's nibble in two beats. Symbol k (0 to 3) of device
d has its low nibble in beat 2k and its high nibble in beat 2k+1.

Data byte j (0 to 31) of a half-line (bits 8j+7:8j of the half) is symbol
j mod 4 of device j / 4. Devices 8 and 9 carry the eight check symbols of the
RS(40,32) code. The code, the check symbol order and the decoder's outcomes
are in the plan, Reed-Solomon code.

Registers
=========

Register access
---------------

- Only 32-bit transfers (``hsize`` = 010) are accepted. Other sizes and
  unmapped addresses get an ERROR response, which is the usual two-cycle AHB
  error response.
- A top register access completes with at most one wait state.
- A subchannel register access opens the partition's clock gate and completes
  with 21 wait states, 22 ``fclk`` cycles after its address phase.
- Writes to read-only registers and fields are ignored with an OKAY response.
  Unused bits read 0.
- While subchannel s is in reset its registers read 0, and writes to them are
  ignored, with an OKAY response.

Access types: RO read only, RW read and write, W1C write 1 to clear, WC any
write clears.

Top registers
-------------

======  ========  =====  ================  ======  ==========  =====================================
Offset  Register  Bits   Field             Access  Reset       Description
======  ========  =====  ================  ======  ==========  =====================================
0x000   ID        31:0   id                RO      0x4D434450  Block identifier ("MCDP")
0x004   CTRL      1:0    port_enable       RW      0x3         Mesh port p accepts requests when
                                                               bit p is 1
..      ..        15:8   subch_enable      RW      0xFF        Subchannel s takes new requests when
                                                               bit 8+s is 1
0x008   HASH      11:0   fold              RW      0xFFF       Address groups in the hash
0x00C   STATUS    7:0    subch_drained     RO      0x00        Subchannel s is disabled and has
                                                               nothing outstanding
..      ..        15:8   subch_reset       RO      0x00        Subchannel s is in reset or cleanup
..      ..        17:16  port_drained      RO      0x0         Port p is disabled and has nothing
                                                               outstanding
0x010   ERR       1:0    illegal_sector    W1C     0x0         Port p got a sector mask of 00
..      ..        3:2    write_disabled    W1C     0x0         Port p sent a write to a disabled
                                                               subchannel (bit 2+p)
..      ..        5:4    read_disabled     W1C     0x0         Port p sent a read to a disabled
                                                               subchannel (bit 4+p)
..      ..        15:8   cleanup_done      W1C     0x00        Cleanup after a channel reset of
                                                               subchannel s is complete (bit 8+s)
======  ========  =====  ================  ======  ==========  =====================================

A subchannel has nothing outstanding when all its credits have returned, no
request for it waits in a port stage and no read line of it is left in its
partition. Lines already in a reorder bank and reads answered at the port do
not count. A port has nothing
outstanding when it holds no request in its port stage and no write or
reorder slot.

``ERR.illegal_sector``, ``write_disabled`` and ``read_disabled`` are set when
the request leaves its port stage, which can be any time after its acceptance
while the port stage waits.

Subchannel registers
--------------------

Register i of subchannel s is at 0x100 + 0x20 s + 4 i. Words i = 6 and 7 are
unmapped. The counters are 16 bits wide, saturate at 0xFFFF and count events
of the ``dclk`` side while the partition's ``fclk`` gate is closed.

The registers are kept on the ``dclk<c>`` side. A read returns them as they
were at a ``dclk<c>`` edge within the 16 ``fclk`` cycles after the address
phase, so the value is 6 to 22 ``fclk`` cycles old when the access completes.
This holds while ``dclk<c>`` runs at 570 MHz or faster. A slower ``dclk<c>``
can return an older value. A write clears its fields before the access
completes, and a later read shows the clear.

===  ===================  =====  ===============  ======  =====  ==========================================
i    Register             Bits   Field            Access  Reset  Description
===  ===================  =====  ===============  ======  =====  ==========================================
0    ERR                  0      late             W1C     0      A write line missed its edge and was
                                                                 replaced by the poison pattern
..   ..                   1      spacing          W1C     0      A write call broke the spacing rule
..   ..                   2      bad_call         W1C     0      A call was ignored (unknown, not yet
                                                                 noticed, already called, or during flush)
..   ..                   3      no_permit        W1C     0      A read call came while ``rd_permit`` was 0
..   ..                   4      corrected        W1C     0      A half-line was corrected
..   ..                   5      uncorrectable    W1C     0      A half-line was uncorrectable
1    LATE_COUNT           15:0   count            WC      0      Late write lines
2    CORRECTED_COUNT      15:0   count            WC      0      Corrected half-lines
3    UNCORRECTABLE_COUNT  15:0   count            WC      0      Uncorrectable half-lines
4    CALL_ERR_COUNT       15:0   count            WC      0      Ignored calls, spacing breaches and read
                                                                 calls without permit, one per call
5    STATUS               7:0    entries          RO      0      Tracker entries in use
..   ..                   8      flush_req        RO      1      ``sch<s>_flush_req``
..   ..                   12:9   reserved_lines   RO      0      Return buffer lines reserved by read
                                                                 calls (15 is shown for 15 and 16)
===  ===================  =====  ===============  ======  =====  ==========================================

Request outcomes
================

The table gives what a request gets at the mesh port and what it does at its
subchannel. Status bits are in the top ``ERR`` register unless marked as the
partition's.

=================================  ===============================  ==============================  ============================
Request and condition              Mesh port                        Subchannel                      Status
=================================  ===============================  ==============================  ============================
Read, line good or corrected       Data, ``rsp_error`` = 0          Noticed, called, read on DFI    Partition ``corrected`` and
                                                                                                    count per corrected half
Read, a half uncorrectable         Data as read, ``rsp_error`` = 1  Noticed, called, read on DFI    Partition ``uncorrectable``
                                                                                                    and count per half
Write                              No response                      Noticed, called, on DFI at      None
                                                                    k+14 (and k+15)
Read, sector 00                    In order, ``rsp_error`` = 1,     Not sent                        ``illegal_sector[p]``
                                   data 0
Write, sector 00                   Dropped                          Not sent                        ``illegal_sector[p]``
Read to a disabled subchannel      In order, ``rsp_error`` = 1,     Not sent                        ``read_disabled[p]``
                                   data 0
Write to a disabled subchannel     Dropped                          Not sent                        ``write_disabled[p]``
Read lost to a channel reset       ``rsp_error`` = 1, data 0        Lost                            ``cleanup_done[s]``
Write lost to a channel reset      No response                      Lost or partly driven           ``cleanup_done[s]``
Read called without permit and     ``rsp_error`` = 1, data 0        Halves decoded, data dropped    Partition ``no_permit``, and
no place left                                                                                       ``corrected`` or
                                                                                                    ``uncorrectable`` with its
                                                                                                    count per half
Write whose line is late           No response                      Poison pattern on DFI           Partition ``late`` and
                                                                                                    ``LATE_COUNT``
Any request lost to a block reset  No response                      Lost                            Registers reset
=================================  ===============================  ==============================  ============================

None of these cases stalls a port beyond the resources listed under Requests.

Error correction
----------------

The decoder corrects any error confined to one device of a half-line. A line
whose halves were corrected returns good data with ``rsp_error`` = 0 and counts
one corrected event per half. A half with a non-zero syndrome that no single
device explains is uncorrectable. Its data is passed on as read, the response
has ``rsp_error`` = 1, and one uncorrectable event is counted per half. Some
errors in two or more devices look like a one-device error and are
miscorrected. Such a line returns wrong data with ``rsp_error`` = 0 and counts
as corrected. Which multi-device errors are detected and which can be
miscorrected is given in the plan, Reed-Solomon code.

The poison pattern is a fixed 320-bit half-line with wrong symbols in at least
three devices. It stays uncorrectable when any one device reads all zeros or
all ones, so a later read of a poisoned line returns ``rsp_error`` = 1.

Ordering
========

The partition tracks its requests in allocation order. A request is pending
from allocation until its tag is released. Two same-line rules decide when a
request may be noticed:

- a read is not noticed while an older write to the same line is pending,
- a write is not noticed while any older request to the same line is pending.

"Same line" compares the full line address, whatever the sector masks.

============================================  ==============================================================
Case                                          Outcome
============================================  ==============================================================
Read after write to one line, one port        The read waits until the write has been driven on DFI and
                                              returns the new data.
Write after read to one line, one port        The write waits until the read's line is in the return buffer.
                                              The read returns the old data.
Write after write to one line, one port       The second write waits until the first has been driven. The
                                              line ends with the second write's data in the halves it wrote.
Two reads of one line                         Both can be noticed and called in any order, and both return
                                              the same data.
Requests from the two ports to one line       The partition orders them as they were accepted, port 0 first
                                              within a cycle. A request waits in its port stage while the
                                              other port's stage holds an older request to its line.
Write on port 0 and read on port 1 to one     The write is older, and the read returns the new data.
line, accepted in the same cycle
Read on port 0 and write on port 1 to one     The read is older, and it returns the old data.
line, accepted in the same cycle
One ID on one port, several subchannels       Responses leave in acceptance order.
One ID on both ports                          The ports are independent.
Different IDs                                 Free order.
Both write banks serving one subchannel       Calls to bank 0 and bank 1 need no spacing between them. Each
                                              line is driven at edge k+14 of its call.
Eligible notices competing                    Lowest tag first, one notice per edge.
Call of an unknown, unnoticed or already      Ignored and counted. The tag stays as it was.
called tag
Call that breaks the spacing rule             Served and counted. Its line may be late.
Late write line                               The poison pattern is driven at the line's edges, and the line
                                              is dropped when it lands. Later writes of the subchannel are
                                              not affected. The tag is released after the last poisoned half.
Read call while ``rd_permit`` was 0           Counted, and served if a place is left, otherwise an error
                                              response with no data.
Subchannel disabled with work outstanding     Requests already past the port stage complete normally. New
                                              reads get an error response in order, new writes are dropped.
                                              ``STATUS.subch_drained`` rises when nothing is outstanding.
Port disabled with work outstanding           The port holds ``req_ready`` low. Responses to its reads still
                                              leave it. ``STATUS.port_drained`` rises when nothing is
                                              outstanding.
``CTRL`` written with traffic                 A request accepted more than two cycles after the write's data
                                              phase sees the new value. One accepted within two cycles may
                                              see either value.
``HASH`` written with traffic                 Allowed only while both ports are disabled and drained.
                                              Otherwise the same-line rules can fail for lines whose
                                              subchannel changes.
============================================  ==============================================================

Resets
======

All five clocks must run while a reset is applied. In scan shift all reset
inputs are held at 1.

Effect of each reset
--------------------

Block reset (``fclk_rst_n``)
   Resets the whole top, the partitions on both sides and the scheduler
   port registers. Accepted requests are lost without a response. During the
   reset ``req_ready``, ``rsp_valid``, ``ntc_valid`` and ``dfi_wrdata_en``
   are 0, ``flush_req`` is 1 on all subchannels, and the AHB-Lite slave
   ignores transfers with ``hreadyout`` = 1 and an OKAY response. After it,
   the registers hold their reset values and each subchannel starts with a
   flush.

Channel reset (``dclk<c>_rst_n``)
   Resets partitions 2c and 2c+1 on both sides and the channel's scheduler
   port registers. The top then cleans up those subchannels. It restores their
   credits, frees the write slots their writes held, completes their reorder
   slots with ``rsp_error`` = 1 and zero data, in order per ID, and clears
   their read counts. Both mesh ports hold ``req_ready`` low from the moment
   either partition reports the reset until the cleanup is complete, which
   sets ``ERR.cleanup_done`` for the subchannel. Other subchannels keep
   working and responses keep flowing. A read whose line had already left the
   partition when the reset came may return its data instead of the error.
   Lines of the channel that were on their way to DFI are lost, and DFI read
   data is dropped until the flush ends. A request for the channel that was
   accepted before ``req_ready`` fell is either lost or served after the
   cleanup.

No port accepts a transfer while the logic behind it is in reset.

Reset synchronizers
-------------------

Each reset input reaches the block only through synchronizers of two
flip-flops, which the input clears asynchronously and which release
synchronously. A synchronizer's output is its second flip-flop, and the logic
behind it uses synchronous resets.

========================  ============  ==============================  ================================================
Synchronizer              Clock         Cleared by                      Output
========================  ============  ==============================  ================================================
Block                     ``fclk``      ``fclk_rst_n``                  ``frst_n``, for the top's ``fclk`` registers and
                                                                        the partitions' ``frst_n``
Gate (one per regional    ``fclk``      ``fclk_rst_n``                  Holds its gate open
gate, twelve)
Channel c                 ``dclk<c>``   ``fclk_rst_n`` or               ``drst_n`` of partitions 2c and 2c+1 and of the
                                        ``dclk<c>_rst_n``               channel's scheduler port registers
Channel c in ``fclk``     ``fclk``      ``dclk<c>_rst_n``               Forces the gate enables on, through two more
                                                                        flip-flops
========================  ============  ==============================  ================================================

Reset state
-----------

Edges are counted for each clock from the fall of the reset input. Edge 1 is
the clock's first rising edge after the fall. A synchronizer's output falls
with the input, but that change can come too close to edge 1 for the
registers behind it, so they are sure to take the reset at edge 2. A
simulation whose reset is low from time zero shows no fall, and its
synchronizers clear at edge 1 instead. The registers then take the reset at
edge 2 as well, so the same edges hold, counted from time zero. A check
samples an output just before an edge, so it sees there the value loaded at
the edge before.

======================  ================================================  ====================  ====================
Reset                   Outputs                                           Loaded by             Checked from
======================  ================================================  ====================  ====================
``fclk_rst_n``          ``mesh<p>_req_ready`` 0, ``mesh<p>_rsp_valid``    ``fclk`` edge 2       ``fclk`` edge 3
                        0, ``ahb_hreadyout`` 1 with an OKAY response
                        (transfers ignored)
``fclk_rst_n`` or       ``sch<s>_ntc_valid`` 0, ``sch<s>_rd_permit`` 0    ``dclk<c>`` edge 2    ``dclk<c>`` edge 3
``dclk<c>_rst_n``       and ``sch<s>_flush_req`` 1, for s = 2c and 2c+1
``fclk_rst_n`` or       ``dfi<s>_wrdata_en`` 0, for s = 2c and 2c+1       ``dclk<c>`` edge 3    ``dclk<c>`` edge 4
``dclk<c>_rst_n``
``dclk<c>_rst_n``       ``mesh<p>_req_ready`` 0 on both ports             ``fclk`` edge 11      ``fclk`` edge 12
======================  ================================================  ====================  ====================

The write data enable takes one edge more, since the partition's ``dclk``
side passes ``drst_n`` through its own reset register. The channel reset
reaches the mesh ports through the partitions' report: the channel
synchronizer in ``fclk`` opens the partition's gate, the partition's
``fclk`` side sees its ``dclk`` side in reset and sets ``in_reset`` by edge 8
(Minimum lengths and release, below), and the top registers ``in_reset`` at
its pins, then its hold, then ``req_ready`` (edges 9 to 11). The values hold
until the release figures below.

Minimum lengths and release
---------------------------

Each minimum length holds the input low across two edges of every clock
whose synchronizers it clears, so that each synchronizer is cleared at a clock
edge even where its asynchronous clear is not seen, and one edge may be lost to
metastability. Each worst case counts two stages per synchronizer and one extra
edge for metastability at every synchronizer on its path, at 1.5 GHz ``fclk``
and 700 MHz ``dclk``. The synchronizers release as they did at the RTL
freeze, so the release figures set then still hold (Banksia-MCDP plan, RTL
freeze). The testbench applies each reset at its minimum length.

=====================  ==================================  ================================================  =========================
Item                   Value                               Basis                                             Measured
=====================  ==================================  ================================================  =========================
``fclk_rst_n`` low     2 ``dclk`` periods (2.86 ns), or    Spans two edges of every ``dclk`` and four of     Also complete at 0.3 ns,
                       4.3 ``fclk`` periods                ``fclk``, so the block, gate and channel          where ``req_ready`` came
                                                           synchronizers are cleared by an edge. The         up to 1.2 ns later
                                                           partitions' ``dclk`` sides are in reset by
                                                           ``dclk`` edge 2, and their ``fclk`` sides have
                                                           seen it by the first edge after ``frst_n``
                                                           rises, so the release below holds. A shorter
                                                           pulse still resets the block through the
                                                           asynchronous clear, but releases it later.
``dclk<c>_rst_n`` low  3 ``dclk<c>`` periods (4.29 ns),    A partition's ``dclk`` side stays in reset        Reported at the sixth
                       or 6.4 ``fclk`` periods             until its ``fclk`` side has seen the reset, so    edge (3.37 to 4.00 ns)
                                                           any pulse completes. At this length the           behind a closed gate;
                                                           ``fclk`` sides report it before ``drst_n``        also complete at 0.3 ns
                                                           rises (5.72 ns at the earliest), also behind a
                                                           closed gate: the channel synchronizer, the
                                                           forced enable, the first gated edge and the
                                                           partition's synchronizer take 6 ``fclk`` edges,
                                                           8 with metastability (5.34 ns).
First AHB-Lite         Address phase at the fourth         ``frst_n`` rises at the second edge, the third    Dropped at the second
transfer after         ``fclk`` edge after ``fclk_rst_n``  with metastability, and the slave's pin           edge, taken from the
``fclk_rst_n`` rises   rises                               registers take an address phase from the next     third
                                                           edge. No register follows the synchronizer.
``req_ready`` after    At most 11 ``fclk`` and 7 ``dclk``  ``frst_n`` (3 edges), the partitions' ``fclk``    20 to 21 ``fclk`` edges
``fclk_rst_n`` rises   cycles (17.34 ns)                   sides end their wait (1), their ``dclk`` sides    (13.00 to 13.96 ns)
                                                           leave reset after two synchronizer edges, one
                                                           edge to end their wait, two hold cycles and
                                                           their reset register (7 ``dclk`` edges), the
                                                           ``fclk`` sides follow through their
                                                           synchronizer and reset register (4), and the
                                                           top takes ``in_reset`` at its pins, drops its
                                                           hold and sets ``req_ready`` (3). The slot lists
                                                           and credits are ready two edges after
                                                           ``frst_n``. Counted from the later of
                                                           ``fclk_rst_n`` and the channel resets released
                                                           with it.
Cleanup after a        ``ERR.cleanup_done`` at most 27     The top runs a settle count of 16 cycles from     Cleanup 19 edges after
channel reset          ``fclk`` cycles (18.0 ns) after     the later partition's report, then one pulse      the report in every trial.
                       ``dclk<c>_rst_n`` falls.            restores the channel's credits and read           ``req_ready`` 13.07 to
                       ``req_ready`` at most 15.72 ns      counts, frees its write slots and completes       13.69 ns after a
                       after it rises                      its reorder slots at one edge, 19 edges after     minimum reset, 10.82 to
                                                           the report, with no walk. ``req_ready``           12.03 ns after a 40 ns
                                                           returns two edges after that, or three after      one
                                                           ``in_reset`` falls if later. After a long reset
                                                           the partitions release 7 ``dclk`` and 4
                                                           ``fclk`` edges after the input rises, and after
                                                           a minimum one their release waits for the
                                                           report.
Gate enables forced    8 ``fclk`` cycles (5.33 ns) after   The force holds while ``frst_n`` is low, while    8 cycles in every trial,
on after a reset       the reset and cleanup end, which    a channel reset is seen in ``fclk``, and while    at most 28 edges after
                       is 7 edges after ``req_ready``      a partition reports ``in_reset``, waits for       a minimum reset
                       rises                               its cleanup or is cleaned up. A counter then
                                                           holds it 8 cycles more, so it ends at most
                                                           22.0 ns after ``fclk_rst_n`` and 20.4 ns after
                                                           ``dclk<c>_rst_n`` rises. The enable registers
                                                           follow one edge later, and the partition gates
                                                           close only after their own 31-cycle tail.
=====================  ==================================  ================================================  =========================

The measured column comes from ``make reset-timing`` at commit bcfc6d9, and the
run gave the same figures on commit 9889505 (runs/040). The run
applies each reset at 16 phases of ``fclk``, with the ``dclk`` phases drifting
from trial to trial: 32 block resets and 64 channel resets of idle partitions
at the minimum lengths, 64 channel resets while the gates are still open, and
pulses of 0.3 ns and 40 ns. A simulation never shows the metastable edge, so
the measured figures lie below the worst cases.

A request may be offered in the first cycle after a reset ends. It waits until
``req_ready`` rises.

Clock gates
-----------

``fclk`` reaches the top's request and response path (mesh ports, banks,
allocator, arbiters and buses) through four group gates, and the ``fclk``
side of each partition through a gate of its own. Each gate's enable is a
register on the ungated ``fclk``. It stays high for the gate's tail after the
last cycle in which the gate is needed, and falls at the next edge.

==============  ===================================================  =========
Gate            Needed while                                         Tail
==============  ===================================================  =========
Group (four)    A mesh port is enabled, or any port or subchannel    4 cycles
                has something outstanding
Partition s     Subchannel s has something outstanding, or a         31 cycles
                register access to it is under way
==============  ===================================================  =========

Outstanding work is counted as for ``STATUS`` (Top registers).

With nothing outstanding, the group gates close 6 ``fclk`` edges after the
data phase of the ``CTRL`` write that disables the last enabled port, and stay
closed until a port is enabled or a reset comes.

Every gate opens at the fall of ``fclk_rst_n`` through its own synchronizer,
also where it was closed. A channel reset opens every gate through the forced
enables, which are loaded by ``fclk`` edge 4 after ``dclk<c>_rst_n`` falls.
The force counts as a need of the partition gates, so they close 39 edges
after ``req_ready`` rises: the force ends 7 edges after it, the enable
registers follow one edge later and the tail takes 31 more. The group gates'
tail does not restart with the force. With both ports disabled they close one
edge after the force ends, 31 edges before the partition gates.

Partition ports
===============

The partition (module ``mcdp_subch``, parameter ``TRACKER_DEPTH`` = 40) is
hardened once and placed eight times. Its ``fclk`` is the top's regionally
gated ``fclk``. All outputs are driven from registers. The ``fclk`` pins and
the scheduler pins are on the north edge, and the ``dclk`` pins on the south
edge, on M3 and M5. Their timing budgets are in the plan, Port budgets.

fclk side
---------

=====================  ===  =====  ==============================================================
Port                   Dir  Width  Description
=====================  ===  =====  ==============================================================
``fclk``               in   1      Gated ``fclk``
``frst_n``             in   1      Synchronous reset from the top's ``fclk`` reset synchronizer
``req_valid``          in   1      One request per cycle at most, no ready (credit flow)
``req_write``          in   1      1 for a write
``req_port``           in   1      Mesh port of the request
``req_slot``           in   7      Write slot (bit 6 is 0) or reorder slot
``req_addr``           in   34     Line address
``req_sector``         in   2      Sector mask, never 00
``credit_return``      out  1      One credit returned per cycle where it is 1
``bank_req_valid``     out  1      A write call waits for its line
``bank_req_bank``      out  1      Write bank (mesh port) of the line
``bank_req_slot``      out  6      Write slot of the line
``bank_req_tag``       out  6      Tag of the call
``bank_req_grant``     in   1      Takes the head of the call queue
``wr_valid``           in   1      A write line arrives
``wr_tag``             in   6      Tag of the call it belongs to
``wr_data``            in   512    The line
``rd_req``             out  1      A line waits in the return buffer
``rd_req_port``        out  1      Mesh port of that line
``rd_grant``           in   1      Takes that line
``rd_valid``           out  1      The granted line follows
``rd_port``            out  1      Mesh port of the line
``rd_slot``            out  7      Reorder slot of the line
``rd_error``           out  1      Uncorrectable, poisoned or lost line
``rd_data``            out  512    The line
``cfg_sel``            in   1      Register access strobe, one cycle
``cfg_write``          in   1      1 for a write
``cfg_addr``           in   3      Register index i
``cfg_wdata``          in   32     Write data
``cfg_rdata``          out  32     Read data
``in_reset``           out  1      Either side of the partition is in reset
``scan_en``            in   1      Scan shift enable
``scan_in``            in   2      Chain 0 (``fclk``) and chain 1 (``dclk``, on the south edge)
``scan_out``           out  2      Chain outputs, 0 in the RTL and stitched in the layout
=====================  ===  =====  ==============================================================

dclk side
---------

============================  ===  =====  ====================================================
Port                          Dir  Width  Description
============================  ===  =====  ====================================================
``dclk``                      in   1      Channel clock (south edge)
``drst_n``                    in   1      Synchronous reset from the top's ``dclk<c>`` reset
                                          synchronizer (south edge)
``sch_ntc_valid``             out  1      As ``sch<s>_ntc_valid`` (north edge)
``sch_ntc_tag``               out  6      As the top port
``sch_ntc_write``             out  1      As the top port
``sch_ntc_addr``              out  34     As the top port
``sch_ntc_sector``            out  2      As the top port
``sch_ntc_bank``              out  1      As the top port
``sch_call_valid``            in   1      As the top port (north edge)
``sch_call_tag``              in   6      As the top port
``sch_rd_permit``             out  1      As the top port
``sch_flush_req``             out  1      As the top port
``sch_flush_ack``             in   1      As the top port
``dfi_wrdata_en``             out  1      As ``dfi<s>_wrdata_en`` (south edge)
``dfi_wrdata``                out  320    As the top port
``dfi_rddata_valid``          in   1      As the top port
``dfi_rddata``                in   320    As the top port
============================  ===  =====  ====================================================

Timing between top and partition
--------------------------------

The top has one ``fclk`` cycle of wire to each ``fclk`` pin, in both
directions.

- ``req_*``: the top sends a request only when it holds a credit of the
  subchannel, and the partition has no way to refuse one.
- ``credit_return``: one pulse per released tracker entry.
- ``bank_req_*`` shows the head of the call queue. The partition pops the
  head at an edge where it samples ``bank_req_grant`` = 1, and its outputs
  show the next head from that edge. The top does not grant one partition in
  two adjacent cycles.
- ``wr_*``: the line for a granted call arrives some cycles after the grant
  and is not back-pressured, because the partition reserved its landing
  place before raising ``bank_req_valid``. A line that arrives after its DFI
  edge has passed is dropped.
- ``rd_req`` is 1 while a line waits in the return buffer and has not been
  taken. The partition registers ``rd_grant`` at its pin. When it samples
  ``rd_grant`` = 1 at edge g, it takes the line at edge g+1: ``rd_valid`` is
  1 with that line in the cycle after edge g+1, and ``rd_req`` shows the next
  line from edge g+1. The top grants one partition at most every fourth cycle
  (at least three cycles between two grants).
- ``cfg_*`` are registered at the partition's pins. A write takes effect one
  edge after the edge that samples ``cfg_sel``. ``cfg_rdata`` is loaded at
  that edge and is valid in the second cycle after ``cfg_sel``.
- ``in_reset`` is 1 while either side is in reset, including the time each
  side needs to see the other side's reset.

On ``dclk`` the top places one register stage between each scheduler pin of
the partition and its ``sch<s>_`` port, in both directions. A call at the top
port at edge k is therefore at the partition's pin at edge k+1, and a notice
leaves the top port one edge after it leaves the partition. ``rd_permit``
allows for the calls that may be in these two register stages. The DFI pins
reach the top ports through buffers only, so the partition's DFI output
registers launch the first half-line of a write called at edge k at edge k+13,
and it stands at the top port at edge k+14.
