======================
Quinag-ENCAP interface
======================

Quinag-ENCAP takes one record pointer per cycle from each of four egress pipes
and returns, exactly 7 ``core_clk`` cycles later, a 512-bit header image, a
64-bit byte-valid mask and the pointer's tag. The tables behind the lookups are
written and read back through an AXI4-Lite register port, which also serves the
slab allocator. This document gives what is seen at the ports of the top
``quinag_encap`` and of the partition ``encap_pipe``, built with
``XBAR_LANES`` = 64.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``axi_clk`` at 500 MHz. Each rising edge of
``axi_clk`` coincides with a rising edge of ``core_clk``. In shift mode both
run at 100 MHz. A cycle below is a ``core_clk`` cycle unless stated otherwise,
and a signal is sampled at the rising edge that ends its cycle.

Top ports
---------

In the port names, p is the pipe number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``axi_clk``
     - in
     - 1
     -
     - Register port clock, ``core_clk`` divided by two
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - Register port reset, active low
   * - ``ptr<p>_valid``
     - in
     - 1
     - ``core_clk``
     - Pointer is a lookup
   * - ``ptr<p>_slot``
     - in
     - 1
     - ``core_clk``
     - Update slot granted by the pipe scheduler
   * - ``ptr<p>_addr``
     - in
     - 10
     - ``core_clk``
     - First granule g of the record
   * - ``ptr<p>_count``
     - in
     - 2
     - ``core_clk``
     - Granules in the record minus one (n = count + 1)
   * - ``ptr<p>_tag``
     - in
     - 16
     - ``core_clk``
     - Tag, returned with the header
   * - ``hdr<p>_valid``
     - out
     - 1
     - ``core_clk``
     - Header presented
   * - ``hdr<p>_data``
     - out
     - 512
     - ``core_clk``
     - Header image, lane i in bits 8i+7:8i
   * - ``hdr<p>_mask``
     - out
     - 64
     - ``core_clk``
     - Byte-valid mask, bit i for lane i
   * - ``hdr<p>_tag``
     - out
     - 16
     - ``core_clk``
     - Tag of the pointer
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``axi_clk``
     - Write byte address
   * - ``s_axi_awprot``
     - in
     - 3
     - ``axi_clk``
     - Ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - Byte enables, used by table writes only
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - Write response
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - Read byte address
   * - ``s_axi_arprot``
     - in
     - 3
     - ``axi_clk``
     - Ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - Read response
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 24
     - chain clock
     - Chain inputs. Bit 4p+c is chain c of pipe p, bits 16 to 22 the top's ``core_clk`` chains, bit 23 its ``axi_clk`` chain.
   * - ``scan_out``
     - out
     - 24
     - chain clock
     - Chain outputs, numbered as ``scan_in``

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Clock of every partition port
   * - ``core_rst_n``
     - in
     - 1
     - Reset, active low
   * - ``ptr_valid``
     - in
     - 1
     - Pointer is a lookup
   * - ``ptr_slot``
     - in
     - 1
     - Update slot
   * - ``ptr_addr``
     - in
     - 10
     - First granule g
   * - ``ptr_count``
     - in
     - 2
     - Granules minus one
   * - ``ptr_tag``
     - in
     - 16
     - Tag
   * - ``wr_valid``
     - in
     - 1
     - Table write in this slot
   * - ``wr_sel``
     - in
     - 3
     - Target: 0 to 3 record bank, 4 profile macro 0, 5 profile macro 1, 6 and 7 no write
   * - ``wr_addr``
     - in
     - 8
     - Bank row (0 to 255), or the profile index in bits 5:0 with bits 7:6 zero
   * - ``wr_data``
     - in
     - 256
     - Macro word. A bank takes bits 63:0.
   * - ``hdr_valid``
     - out
     - 1
     - Header presented
   * - ``hdr_data``
     - out
     - 512
     - Header image, lane i in bits 8i+7:8i
   * - ``hdr_mask``
     - out
     - 64
     - Byte-valid mask
   * - ``hdr_tag``
     - out
     - 16
     - Tag
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also SE of every clock gate
   * - ``scan_in``
     - in
     - 4
     - Chain inputs 0 to 3
   * - ``scan_out``
     - out
     - 4
     - Chain outputs 0 to 3

Lookups
-------

A pointer sampled with ``valid`` set is a lookup. Lookups are accepted in every
cycle, and each gives one header.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Pointer presented
     - Header presented
   * - Top, ``ptr<p>_*`` to ``hdr<p>_*``
     - cycle t
     - cycle t+7
   * - Partition, ``ptr_*`` to ``hdr_*``
     - cycle t
     - cycle t+5

The latency is the same for all pointers, whatever their count and whatever the
other pipes do. ``hdr_valid`` is high for one cycle per lookup and low
otherwise. While it is low, ``hdr_data``, ``hdr_mask`` and ``hdr_tag`` hold
their last values. A pointer with ``valid`` clear gives no header, whatever its
other fields. At the partition, a lookup presented in cycle t gives its header
only if ``core_rst_n`` is high in cycles t to t+4 (t+5 at ``XBAR_LANES`` = 32).
``hdr_data``, ``hdr_mask`` and ``hdr_tag`` are undefined until the first header
after a reset.

For a lookup of granule g with n granules, record byte j (j below 8n) is byte j
mod 8 of granule (g + j div 8) mod 1024, and bytes 8n to 31 are zero. The
profile index is bits 5:0 of record byte 0. With sel(i), mask and length taken
from that profile:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Value
   * - Lane i of ``hdr_data``
     - Record byte sel(i) when mask bit i is set and sel(i) < min(length, 8n), otherwise 0x00
   * - ``hdr_mask``
     - The profile's 64 mask bits as stored
   * - ``hdr_tag``
     - ``ptr_tag`` of the lookup

With the ECO, lanes whose mask bit is clear carry the profile's fill byte
instead of 0x00 (section Fill byte (ECO)). The layout of the profile word is
given in the specification, section Field layouts, and its register addresses
below.

Partition write port
--------------------

The top presents a table write to a partition together with an update slot.
``wr_valid`` is asserted only in a cycle in which ``ptr_slot`` is set and
``ptr_valid`` is clear at the partition's pins. The partition's behaviour is
not specified for ``wr_valid`` in any other cycle. A write to a bank stores
``wr_data[63:0]`` at row ``wr_addr`` of bank ``wr_sel``. A write to a profile
macro stores all 256 bits at index ``wr_addr[5:0]``.

A write presented with its slot in cycle s is seen by all lookups presented in
cycle s+1 or later, and by none presented in cycle s-1 or earlier. A slot never
gives a header. ``wr_valid`` may be asserted in a cycle with ``core_rst_n`` low,
and that write is not stored. A write presented with ``core_rst_n`` high is
stored even if a reset starts in the next cycle.

Register map
------------

Addresses are byte addresses of 32-bit words. ``awaddr[1:0]`` and
``araddr[1:0]`` are ignored. Reset values are those read after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 17 10 10 18 45

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x0000
     - STATUS
     - R
     - 0x0000_0020, then 0x0100_0000 when the rebuild ends
     - 3:0 pipe pending, 4 queue occupied, 5 rebuild in progress, 24:16 free slab count (0 to 256), others 0
   * - 0x0004
     - ALLOC
     - R, pops
     - 0x0000_0000
     - 31 slab taken, 7:0 slab, others 0
   * - 0x0008
     - OWNER
     - RW
     - 0x0000_0000
     - 15:0 owner tag stored with the next ALLOC, others 0
   * - 0x000C
     - FREE
     - W
     -
     - 7:0 slab to push, others ignored
   * - 0x1000 + 4i
     - SLAB[i]
     - R
     - ((i + 1) mod 256) in 23:16, others 0
     - 31 allocated, 23:16 next free slab, 15:0 owner tag, others 0
   * - 0x2000 + 64p + k
     - PROFILE
     - RW
     - not reset
     - byte k (0 to 63) of profile p (0 to 63)
   * - 0x4000 + 8g + b
     - RECORD
     - RW
     - not reset
     - byte b (0 to 7) of granule g (0 to 1023)

All other addresses answer SLVERR. The free slab count reads 0 while the
rebuild is in progress. Register writes ignore ``wstrb``.

Table windows
~~~~~~~~~~~~~

The PROFILE and RECORD windows are little endian. The word at address A holds
the byte at A in bits 7:0 and the byte at A+3 in bits 31:24, and ``wstrb`` bit
k enables the byte at A+k. Profile bytes 0 to 31 are bytes 0 to 31 of the word
of profile macro 0, and bytes 32 to 63 are those of profile macro 1. Record
byte b of granule g is byte b of the granule. With P = 0x2000 + 64p:

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Field of profile p
     - Address
     - Bits of the word
   * - sel(i), i = 0 to 31
     - P + 4(6i div 32)
     - macro 0 bits 6i+5:6i (a select can span two words)
   * - mask bits 31:0
     - P + 0x18
     - 31:0
   * - length
     - P + 0x1C
     - 5:0
   * - sel(32+j), j = 0 to 31
     - P + 0x20 + 4(6j div 32)
     - macro 1 bits 6j+5:6j
   * - mask bits 63:32
     - P + 0x38
     - 31:0

A table write reads the shadow word, replaces the bytes whose ``wstrb`` bit is
set, writes the shadow back and queues the whole macro word for the pipes. A
write to RECORD queues the 64-bit granule for bank g mod 4, row g div 4. A
write to PROFILE queues the 256-bit word of profile macro 0 (bytes 0 to 31) or
1 (bytes 32 to 63). A table write with ``wstrb`` zero still queues the word. A
table read returns the shadow, which holds all table writes answered OKAY
before the read is taken, whether or not the pipes have taken them yet. The
contents of both windows are undefined until written.

Responses
---------

``bresp`` and ``rresp`` are OKAY (2'b00) or SLVERR (2'b10). Read data is 0 with
SLVERR. The answer is SLVERR in these cases only, and OKAY otherwise:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Effect
   * - Read or write of an address outside the map
     - none
   * - Write to STATUS, ALLOC or the SLAB window
     - none
   * - Read of FREE
     - none
   * - FREE of a slab whose allocated flag is clear
     - none
   * - Table write while the broadcast queue is occupied
     - none, shadow and pipes unchanged
   * - Transfer whose response has not appeared when a port reset starts
     - may or may not have been executed (see Resets)

The response time is not fixed. It depends on the other channel, a full queue
and a rebuild. The port holds one write and one read. A write is taken in the
``axi_clk`` cycle in which AWVALID and WVALID are both high, with AWREADY and
WREADY high together. AWREADY, WREADY and ARREADY stay low while a transfer of
their channel is outstanding, until its response has been taken.

Broadcast and STATUS
--------------------

A table write answered OKAY sits in a one-entry broadcast queue. The queue word
loads into the four site registers, one per pipe, in a cycle in which the queue
is occupied, no site is pending and no site delivered in the previous cycle.
All four sites then become pending from the next cycle, and the queue empties.
When site p is pending in a cycle in which ``ptr<p>`` presents ``slot`` set and
``valid`` clear, and ``core_rst_n`` is high in that cycle and in the one
before, the site delivers the write in that slot and stops being pending.
``u_pipe<p>`` then sees ``wr_valid`` in the next cycle together with the
registered slot. Lookups presented at ``ptr<p>`` in the cycle after the
delivering slot, or later, see the write, and lookups presented before it
don't.

STATUS bit p reads 1 while site p is pending or the queue is occupied, with no
gap when the queue word moves into the sites. Once STATUS has read 0 for all
pipes, each lookup presented after the read's response sees all table writes
answered OKAY before the read. STATUS bit 4 shows the queue occupied and bit
5 a free list rebuild.

Slab allocator
--------------

Slab s is row s of the four banks (granules 4s to 4s+3). The free list links
the free slabs through the next field of their SLAB entries, from a head that
software can't read, and STATUS gives the free count.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Operation
     - Effect
   * - ALLOC read
     - When the count is zero or a rebuild is in progress, reads 0. Otherwise reads bit 31 set and the head slab h, sets SLAB[h] to allocated with owner tag OWNER (next unchanged), moves the head to SLAB[h].next and decrements the count.
   * - FREE write of s
     - When SLAB[s] is allocated, clears its allocated flag, sets its next to the head (owner kept), makes s the head and increments the count. Otherwise SLVERR and no change. Waits while a rebuild is in progress.
   * - SLAB[i] read
     - Returns entry i. Waits while a rebuild is in progress.
   * - Rebuild
     - Runs for 256 cycles after each core reset. Writes SLAB[i] = {0, (i+1) mod 256, 0}, then sets the head to 0 and the count to 256.

After a rebuild, 256 ALLOC reads return slabs 0, 1, 2 and so on to 255, each
once, and the next ALLOC reads 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Lookup on pipe p in the cycle before the slot that delivers a write to pipe p
     - Old contents.
   * - Lookup on pipe p in the cycle after that slot
     - New contents.
   * - ``valid`` and ``slot`` both set, site p pending
     - Looked up normally. Nothing is delivered, and the site waits for a cycle with ``slot`` set and ``valid`` clear.
   * - Slot while site p is not pending
     - Nothing happens.
   * - Lookups while one profile or granule is rewritten by several table writes
     - Each write is delivered on its own, so a lookup between them sees a partly updated entry. Software rewrites only entries that no lookup uses.
   * - Lookups on different pipes after one table write
     - Each pipe changes at its own delivering slot, so the pipes can differ until STATUS shows none pending.
   * - Table write and a read of the same word, outstanding together
     - The order is free. The read returns the whole word before the write or the whole word after it. A read taken after the write's response returns the new word.
   * - A read and a write outstanding together, any addresses
     - The order is free. Each is executed once and answered once.
   * - ALLOC and FREE of s, outstanding together
     - The order is free. FREE first: ALLOC returns s. ALLOC first: ALLOC returns the old head and s becomes the head.
   * - ALLOC and FREE of the head slab h, outstanding together
     - The order is free. ALLOC first: ALLOC returns h and FREE pushes h back (OKAY). FREE first: FREE answers SLVERR, since h is free, and ALLOC returns h.
   * - ALLOC with the list empty and FREE of s, outstanding together
     - The order is free. ALLOC returns 0 or s.
   * - FREE of a slab that is not allocated
     - SLVERR, no change.
   * - FREE repeated after its answer was lost
     - SLVERR, no change. An ALLOC between the two would pop that slab, because FREE pushes at the head, and the repeat would then free it again. Software repeats a FREE, and takes its answer, before it sends another ALLOC.
   * - ALLOC whose answer was lost
     - The slab stays allocated under the owner tag. Software finds it by reading the SLAB window.
   * - Table writes while pipe p gets no slot (queue empty, no site pending at first)
     - The first write is answered OKAY and loads into the sites. The second is answered OKAY and waits in the queue. Further table writes are answered SLVERR and change nothing, until site p delivers and the queue moves into the sites. STATUS reads bits 3:0 all set and bit 4 set meanwhile.
   * - Reads, register writes, ALLOC and FREE while pipe p gets no slot
     - Served as usual.

Resets
------

Each reset may be asserted alone, in any cycle, and for any length. Memory
contents are not reset.

Core reset
~~~~~~~~~~

The core acts on a copy of ``core_rst_n`` registered at each ``core_clk``
edge, so every item below follows the port one edge later. The edges are
counted at the port. Let r be the first edge that samples ``core_rst_n`` low,
and h the first edge after r that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Behaviour
   * - Lookups
     - A pointer is looked up only if ``core_rst_n`` is sampled high both at the edge that samples the pointer and at the edge before. A pointer sampled at edge h, together with the first high sample of ``core_rst_n``, is dropped. The first pointer looked up after the reset is one sampled at edge h+1.
   * - Headers
     - ``hdr<p>_valid`` is first cleared at edge r+1 and is low after every edge from r+1 to h+6. The headers that would have been presented there are lost, and a header presented after edge r is kept. ``hdr<p>_data``, ``hdr<p>_mask`` and ``hdr<p>_tag`` are undefined until the first header after the reset.
   * - Broadcast
     - Queue and sites are cleared at the edges from r+4 to h+4, so a slot at those edges delivers nothing, and writes that some pipe has not yet taken are lost. Shadows and pipes can then differ, and software rewrites the tables.
   * - Port reset
     - Acts at the core edges from r+4 to h+4, so it lasts at least two core cycles. A reset that only one core edge sees, one that falls between two ``axi_clk`` edges included, is a full core reset.
   * - Acceptance
     - A transfer can still be accepted at the first ``axi_clk`` edge after edge r+1. From then on none is accepted until the port reset has ended. A transfer presented in the first cycle after ``core_rst_n`` returns high is held and then accepted.
   * - Transfers in flight
     - A transfer whose response has not appeared at the port by the time the port reset starts is answered SLVERR. It may or may not have been executed. A response that has already appeared is kept until it is taken.
   * - Allocator
     - OWNER is 0. The rebuild starts when the port reset ends. During it, ALLOC reads 0 (OKAY), FREE and SLAB reads wait and then run, and STATUS, OWNER and table writes are served at once. A request of the other channel may wait with a FREE or SLAB read and then runs after the rebuild.

AXI reset
~~~~~~~~~

Let a be the first ``axi_clk`` edge that samples ``axi_rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Behaviour
   * - Channels
     - AWREADY, WREADY, ARREADY, BVALID and RVALID are low from edge a until the reset ends.
   * - Transfers accepted and not answered by edge a
     - Never answered. A transfer that the core took before edge a is finished in full. A table write still reaches the shadow and all four pipes, a popped slab stays allocated under its owner tag, and a FREE pushes its slab. A transfer that the core had not taken is dropped. The port doesn't show which of the two happened, so either outcome is correct.
   * - After the reset
     - AWREADY, WREADY and ARREADY stay low until the core has no request in progress and the two halves of the handshake agree. The first transfer presented, one in the first cycle after the reset included, is then accepted, executed once and answered once.
   * - Core side
     - Lookups, slots, the broadcast, the allocator and OWNER are not affected.

When both resets are asserted, the core reset and the AXI reset each act as
above, and the port accepts a transfer again once both have ended.

Fill byte (ECO)
---------------

The ECO on the partition changes the output of unmapped lanes, those whose
mask bit is clear. For a lookup of n granules, with sel(i), mask and length
taken from the profile as in section Lookups, lane i of ``hdr_data`` then
carries:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mask bit i
     - sel(i)
     - Lane i
   * - clear
     - any value
     - Fill byte of the profile
   * - set
     - below min(length, 8n)
     - Record byte sel(i)
   * - set
     - min(length, 8n) or above, 32 to 63 included
     - 0x00

The latency, ``hdr_mask`` and ``hdr_tag`` are unchanged, and so is every
other port and register.

The fill byte of profile p is bits 13:6 of the word at P + 0x1C (P = 0x2000 +
64p), which is bits 237:230 of the profile macro 0 word. Byte 28 holds the
length in bits 5:0 and fill bits 1:0 in bits 7:6, and byte 29 holds fill bits
7:2. A write of the fill byte must therefore carry the length as well, for
example the word (fill << 6) | length with ``wstrb`` 0x3. Bits 31:14 of that
word and the whole word at P + 0x3C are spare. They are stored and read back
but change no output.

Because the fill byte and the length lie in one word of one profile macro, a
single table write changes both, and a pipe's lookups see them change together
at its delivering slot, as for any profile write. Before the ECO the fill byte
is stored and read back like the other spare bits and changes no output. A
profile written with a fill byte of 0x00 gives the same headers with and
without the ECO.

Scan
----

In functional mode ``scan_en`` is held low. With ``scan_en`` high, all flops
shift from their chain input and all clock gates pass their clock. The flops
have a QN output only, and each flop inverts the shifted data.
