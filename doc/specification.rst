==========================
Quinag-ENCAP specification
==========================

Design
------

Quinag-ENCAP decodes compressed encapsulation entries for four egress pipes of
a switch ASIC. Each pipe's lookup stage sends a record pointer, and a fixed
7 core cycles later it receives a 512-bit header image, a 64-bit byte-valid
mask and the pointer's tag. Each pipe can present one pointer per cycle at
1.0 GHz, which is 1.0 G records/s and 512 Gb/s of header image per pipe. The
requirements allow a latency of up to 10 cycles. The 3 spare cycles are kept
for long paths found at placement.

The design is built in ASAP7 as two levels. The partition ``encap_pipe`` serves
one pipe and is hardened once, then placed four times (``u_pipe0`` to
``u_pipe3``, west to east). The top ``quinag_encap`` holds the AXI4-Lite
register port, the slab allocator, the write broadcast, the readback shadows
and the registered pipe ports. The ports, registers and their behaviour are
given in the interface specification. This document gives the structure, the
floorplan and the budgets.

Figures marked as estimates are planning figures. The figures that runs have
measured are given in the run records, and the main ones in the README.

Data flow
---------

A record is one to four 64-bit granules held in four record banks. The pointer
names its first granule and its granule count, and the partition reads all of
the record's granules in one cycle, because each bank is addressed separately.
Byte 0 of the record indexes a profile of 512 bits spread over two profile
macros. The profile holds one 6-bit byte select per output lane, the 64-bit
byte-valid mask and the record length. The expansion crossbar then builds each
of the 64 output bytes from one of the 32 record bytes, or zero.

Two SRAM reads are in series inside the fixed latency, since the profile
address comes from record data. That macro-to-macro path can't be pipelined
away, and it sets the partition's critical timing.

Table contents reach the pipes from the register port. A write to a record or
profile table is merged into a shadow copy at the top, and the whole macro word
is then broadcast to all four partitions. Each partition takes it in an update
slot granted by the pipe scheduler (``ptr_slot`` set, ``ptr_valid`` clear).
Reads of the tables return the shadows.

Partition pipeline
------------------

Edges are counted from the top pointer register, which is edge 1. A pointer
sampled at edge 1 gives its header at the top ports after edge 7.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Stage
   * - 1
     - Top pointer register and the site's write registers, north strip.
   * - 2
     - Partition input registers (``ptr_*`` and ``wr_*``). Bank addresses are
       formed from them.
   * - 3
     - Bank read, or the slot's bank write. Bank b reads row g div 4 when
       b >= g mod 4, and row (g div 4 + 1) mod 256 otherwise. Only banks that
       hold a granule of the record are enabled.
   * - 4
     - Granules rotated into record order, bytes at and past 8n zeroed, and the
       32 bytes registered with count, tag and valid. Both profile macros are
       read at the address taken straight from bits 5:0 of bank g mod 4. A
       profile write in the slot lands here, its data delayed one stage.
   * - 5
     - Profile word (512 bits) registered, with the record bytes, count, tag
       and valid registered again beside it.
   * - 6
     - 33-way byte multiplexer per lane into the partition output register
       (``hdr_*``).
   * - 7
     - Top header register, south strip.

The stage 5 record register is needed because the next record's bytes replace
stage 4 at edge 5. Without it, back-to-back records would carry each other's
bytes.

The bank-to-profile path must close in one cycle. At the slow corner it takes
about 240 ps of derated clock-to-output, 150 ps to select bank g mod 4, 55 ps
of derated setup and 30 ps of uncertainty, which is 475 ps before the wire
across the partition, and about 500 ps with it (estimate). The profile-to-lane
path from edge 5 to edge 6 is the second long path, because each select fans
out to a 33-way multiplexer.

A write travels with its update slot. It reaches the banks at edge 3 and the
profile macros at edge 4 and never meets a lookup's read of the same macro. A
pointer with both ``valid`` and ``slot`` set is looked up, and the pending
write waits for the next slot. The wide registers of stages 4 to 6 are clock
gated by their stage valid. Data registers carry no reset. Only the valid bits
and the control state are reset. The delayed profile write enable is not reset
either, so a write taken at edge 2 reaches the profile macros even when a reset
starts at edge 3.

Memories
--------

Each memory is a fakeram macro of the ASAP7 kit behind a wrapper module in
``rtl/common``. The flow finds each macro by its instance name (for example
``u_bank0/u_macro``).

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 10 14 26

   * - Role
     - Macro
     - Per partition
     - At the top
     - Size (um)
     - Instances
   * - Record bank, 256 x 64
     - ``fakeram_256x64``
     - 4
     -
     - 16.72 x 42.0
     - ``u_bank0`` to ``u_bank3``
   * - Profile, 64 x 256
     - ``fakeram7_64x256``
     - 2
     - 2
     - 33.25 x 46.8
     - ``u_profile0``, ``u_profile1``, ``u_profile_shadow0``, ``u_profile_shadow1``
   * - Record shadow, 256 x 256
     - ``fakeram7_256x256``
     -
     - 1
     - 33.25 x 84.0
     - ``u_record_shadow``
   * - Slab table, 256 x 32
     - ``fakeram7_256x32``
     -
     - 1
     - 8.36 x 42.0
     - ``u_slab_table``

The design holds 28 macros, 24 in the partitions and 4 at the top. Each macro
has one read/write port, 218 ps clock-to-output and 50 ps setup and hold on
every input. Sign-off derates the macros by 10% because only a typical timing
view exists. All pins are on the west edge on M4, and M1 to M4 are blocked over
the macro. Read data is used only after an enabled read, because it is unknown
after a cycle with ``ce_in`` low.

The shipped behavioural models OR a write into the stored word, and
``fakeram7_64x256`` ships none. With those models a FREE could never clear the
allocated flag, a rewritten granule would read as old OR new, and unknown
contents would stay unknown after the first write. The project therefore keeps
a model of each of the four macros in ``models/``, named after the macro. In
these models a write replaces the word, the read data of a write cycle is the
old word, and a cycle with ``ce_in`` low makes the read data unknown. They are
used in every simulation and as the sign-off model.

Field layouts
-------------

Granule g (0 to 1023) is stored in bank g mod 4, row g div 4. Granule byte b is
bits 8b+7:8b of the 64-bit word.

A pointer names granule g and n = ``count`` + 1 granules. Record byte j, for j
below 8n, is byte j mod 8 of granule (g + j div 8) mod 1024. A record that
starts at granule 1022 with four granules therefore reads 1022, 1023, 0 and
1. Bytes 8n to 31 of the 32-byte record are zero. The profile index is bits
5:0 of record byte 0.

Profile p is 512 bits, the word of profile macro 0 followed by the word of
profile macro 1, both at row p.

.. list-table:: Profile macro 0 word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 191:0
     - Select of lane i (0 to 31) in bits 6i+5:6i
   * - 223:192
     - Mask bits 31:0
   * - 229:224
     - Record length in bytes (0 to 63)
   * - 255:230
     - Spare. The ECO takes bits 237:230 as the fill byte (section Fill byte (ECO)).

.. list-table:: Profile macro 1 word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 191:0
     - Select of lane 32+j (j = 0 to 31) in bits 6j+5:6j
   * - 223:192
     - Mask bits 63:32
   * - 255:224
     - Spare

Of the 256 bits, 230 are used in macro 0 and 224 in macro 1.

Output lane i carries record byte sel(i) when mask bit i is set and sel(i) is
below min(length, 8n). Otherwise it carries zero, which the ECO changes for
lanes whose mask bit is clear (section Fill byte (ECO)). The header mask is the
profile's 64 mask bits as stored, and the header tag is the pointer's tag.

Sizing parameter
----------------

``XBAR_LANES`` sets the crossbar output bytes per pass. It is 64 in the built
design, and 32 is the only other legal value. At 32 a record takes two passes
through the crossbar, so a pipe can take a lookup only every second cycle and
its rate halves to 0.5 G records/s. A lookup presented in the cycle after an
accepted one is then dropped. The partition then presents each header 6 cycles
after its pointer, and lanes 0 to 31 of ``hdr_data`` change in the cycle before
``hdr_valid``. The partition's cell count moves with it more than with any
other parameter.

At 64 the partition synthesizes to 26,141 cells, and 33,925 are placed once
the clock tree and the repair buffers are in (run encap_pipe-r7, the layout of
run encap_pipe-r5). Any smaller value moves the count further below the
planned 28,000 and halves the rate, so 64 is kept.

The requirements estimate 28,000 cells per partition and 18,000 for the top's
own logic, which with four sites makes about 130,000 placed cells. The built
design has fewer cells than that after synthesis and more once placed.

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 28 14 16 14 28

   * - Level
     - Estimate
     - Synthesized
     - Placed
     - Run
   * - ``encap_pipe``, each site
     - 28,000
     - 26,141
     - 33,925
     - encap_pipe-r7
   * - ``quinag_encap``, own logic
     - 18,000
     - 11,275
     - 25,472
     - quinag_encap-r6
   * - Both levels, four sites
     - 130,000
     - 115,839
     - 161,172
     -

The counts leave out the macros, the partition instances and the filler, decap
and tap cells. Almost all of the growth from synthesis to placement is buffers
and inverters for the clock trees, the ports and setup and hold repair, about
7,800 in each partition and 14,200 at the top.

Top level
---------

Register port
~~~~~~~~~~~~~

The AXI4-Lite port runs on ``axi_clk`` and holds at most one write (address and
data taken together) and one read. Everything behind it runs on ``core_clk``.

Handshake crossing
~~~~~~~~~~~~~~~~~~

Because the two clocks are synchronous, requests cross by a toggle handshake
timed as ordinary paths, with no synchronizer and no false path. Reads and
writes have separate request paths. The AXI side flips a request toggle, and
the core side answers with taken and done toggles. The core copies a request
into a core register when it takes it, and it finishes each request that it has
taken.

Executor
~~~~~~~~

The core executes register accesses, table reads and writes and allocator
operations. When a read and a write wait together it may serve either first. A
table write reads the shadow row, merges the new bytes by ``wstrb``, writes the
row back and loads the containing macro word into the broadcast queue. It is
answered once the word is queued. A table write that finds the queue occupied
is refused and changes nothing. Because of this, a pipe that gets no update
slot never stalls the port, and reads and register writes are always served.

Allocator
~~~~~~~~~

The slab allocator keeps a free list of 256 slabs in the slab table. A slab is
four granules, one row across the four banks. Each entry holds an allocated
flag, the next free slab and a 16-bit owner tag, and the allocator keeps the
list head and the free count in registers. A read of ALLOC pops the head, and a
write of FREE pushes a slab back. After a core reset the list is rebuilt in
256 cycles. Until the rebuild ends, ALLOC reads as empty and FREE and
slab-table reads wait. Without that wait a FREE during the rebuild would be
overwritten by it, and the slabs linked before it would be lost. A FREE of a
slab whose allocated flag is clear changes nothing and is answered SLVERR. A
FREE repeated after a lost answer therefore can't link a slab twice.

Write broadcast
~~~~~~~~~~~~~~~

The one-entry queue loads into four site registers, one in the north strip
above each partition. Each site hands the word to its partition in the next
update slot of its pipe and then stops being pending. The next word loads when
no site is pending. STATUS shows a pipe as pending while its site is pending or
the queue is occupied, with no gap between the two.

The site decides a delivery on the registered copy of ``core_rst_n``, which
does not yet show a reset that starts in the slot's cycle. The partition, reset
from the same copy, refuses the write one cycle later. The site then takes the
write back and is pending again, and STATUS shows the pipe pending in the cycle
between. The write goes out in the next slot after the reset, or is cleared with
the site by the port reset.

Shadows
~~~~~~~

The record shadow holds the four granules of bank row r in its row r, granule g
mod 4 in bits 64k+63:64k with k = g mod 4. Profile shadow h holds the word of
profile macro h. The shadows are the source of all readback and of the merge of
a partial write.

Strips
~~~~~~

The north strip carries the four pointer registers, the site registers and the
broadcast bus. The south strip carries the four header registers. Each
partition input is driven by one strip register and each output is captured by
one, at the same distance from the partition at all four sites. That is what
lets one set of partition budgets hold at all four sites.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - func period
     - shift period
     - Sinks
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - Partitions, strips, core half of the port, allocator, broadcast
   * - ``axi_clk``
     - 2.0 ns
     - 10 ns
     - AXI channels and the AXI half of the handshake

``axi_clk`` is ``core_clk`` divided by two in the chip's divider, and each
``axi_clk`` rising edge coincides with a ``core_clk`` rising edge at the
boundary, within an offset of 20 ps either way at the two pins. Paths between
the two clocks are timed as ordinary synchronous paths, with that offset added
to the clock uncertainty.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and synchronous to their clock.
The SDFH scan flops have no asynchronous reset, and all resets in the design
are synchronous. Memory contents are not reset. Either reset can be asserted
alone, and no port accepts a transfer while the logic behind it is in reset.
The cycle-level behaviour seen at the ports is given in the interface
specification.

An AXI reset clears the AXI channels and the AXI half of the handshake. The
core finishes a request that it has taken and drops the answer. A table write
still reaches every pipe, and a popped slab stays allocated under its owner
tag. When the reset ends, the AXI half holds its ready signals low until the
core has no request in progress and the AXI half has realigned to the core
half. Otherwise a transfer accepted right after the reset could be lost while
the core finishes the old one.

A core reset empties the pipes, clears the broadcast queue and the sites,
clears OWNER and rebuilds the free list. Headers in flight are lost, and table
writes not yet taken by all pipes are lost. The tables must then be rewritten.
``core_rst_n`` is registered once on the west edge, and every core register,
the four partitions included, is reset from that copy (``core_rst_retimed_n``).
The port budget leaves half a cycle, which cannot carry the reset across the
500 um to ``u_pipe3`` and on to the partition's registers. The copy has a whole
cycle, so the core acts on the reset one ``core_clk`` edge after the port. The
pipes and the pointer and header registers take the copy directly. The
register port, allocator, broadcast and sites take a port reset derived from
it. A core flop samples the copy, the AXI side sees that flop and drops
its ready signals, and only then is the port logic reset, for at least two core
cycles. This order keeps a reset pulse that only a core edge sees (one core
cycle long, between two ``axi_clk`` edges) a full core reset. Without it the
AXI side would miss the pulse. After the port reset the core half of the
handshake realigns to the AXI half. A transfer that the AXI side accepted and
had not yet answered is answered SLVERR. Without the realignment, a FREE held
in the handshake would run a second time on the rebuilt list.

Scan and clock gating
---------------------

Full scan uses SDFH flops (``SDFHx1_ASAP7_75t_R`` and its sizes). They have a
QN output only, which makes the chains invert from flop to flop. A project
script swaps the flops after synthesis and stitches the chains by location.
Each chain holds one clock domain and at most 1,000 flops.

.. list-table::
   :header-rows: 1
   :widths: 25 20 15 40

   * - Level
     - Chains
     - Clock
     - Flops (estimate)
   * - ``encap_pipe``
     - 0 to 3
     - ``core_clk``
     - about 2,250, about 560 per chain
   * - ``quinag_encap``
     - 16 to 22
     - ``core_clk``
     - about 4,100, about 590 per chain
   * - ``quinag_encap``
     - 23
     - ``axi_clk``
     - about 150

Chains 0 to 15 of the top are the partitions' chains, chain c of pipe p being
top chain 4p+c. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the
``clock_gate`` wrapper, with SE tied to ``scan_en``, which lets all gated
clocks run during shift. Shift mode clocks both clocks at 100 MHz.

Floorplan
---------

The sizes below rest on estimated cell counts and an average cell area of about
0.11 um2, and each is an estimate until placement measures it. The macro sizes
are the LEF sizes.

Partition outline
~~~~~~~~~~~~~~~~~

The outline follows the core-area rule of Floorplanning, section "For Die Size
Estimation", with the aspect ratio and utilization of section "Floorplan
Controlling Parameters".

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - Standard cells, 28,000 at about 0.11 um2
     - about 3,100 um2 (estimate)
   * - Record banks, 4 x 16.72 x 42.0 um
     - 2,809 um2
   * - Profile macros, 2 x 33.25 x 46.8 um
     - 3,112 um2
   * - Starting utilization
     - 46%
   * - Area, (3,100 + 5,921) / 0.46
     - 19,611 um2
   * - Width, square root of (19,611 / 1.6)
     - 110.7 um
   * - Height, 1.6 x width
     - 177.1 um

The floorplan script takes the cell area from the synthesized netlist, rounds
the width up to 0.432 um (nine M5 tracks, eight sites) and the height to
0.54 um (two rows). The low starting utilization is set by the requirements
because the crossbar is wire bound beside six macros. Each record bit fans out
to 64 lanes.

Partition macros and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros stand on the outline with their pins toward the logic
(Floorplanning, section "Guidelines to place the Macros"). The two profile
macros stand on the west edge, mirrored about the vertical axis so that their
pins face east. The four banks stand on the east edge unmirrored, pins facing
west. The crossbar fills the middle, where the selects arrive from the west and
the record bytes from the east, and its 64 lanes end in lane order along the
south edge. Pointer, write, clock, reset and scan pins are on the north edge
and header pins on the south edge. The master is placed unmirrored at all four
sites, which gives all sites the same views and timing.

The channel in front of a macro's pin edge is sized by the rule of the same
section, pins x pitch / layers x margin. The routing layers counted are the
vertical signal layers above M1 (M3 and M5), the pitch is 0.048 um (M4, the
macro pin layer, and M5) and the margin is 10%. The floorplan script rounds
each channel up to whole placement sites of 0.054 um.

.. list-table::
   :header-rows: 1
   :widths: 25 15 35 25

   * - Macro
     - Signal pins
     - Channel
     - Used
   * - ``fakeram7_64x256``
     - 521
     - 521 x 0.048 / 2 x 1.1 = 13.75 um
     - 13.77 um (255 sites)
   * - ``fakeram_256x64``
     - 139
     - 139 x 0.048 / 2 x 1.1 = 3.67 um
     - 3.67 um (68 sites)

The channels are hard placement blockages. Room for hold buffers at the macro
inputs is kept beside them and counted in the utilization. Signals use M1 to
M6.

Top outline
~~~~~~~~~~~

The four partitions stand in a row east of a west region, each directly below
its pointer pins and above its header pins. The top is set by that row and by
the strips, not by the top's cells. A 4 um margin is kept inside each edge for
buffers and power straps (Floorplanning, section "Guidelines to place the
Macros").

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - West region (AXI logic, allocator, broadcast engine, four shared macros)
     - 85 um
   * - Channel west of ``u_pipe0`` and between partitions, 4 x 12 um
     - 48 um
   * - Partitions, 4 x 110.7 um
     - 442.8 um
   * - Width with two 4 um margins
     - 583.8 um
   * - South strip, partition, north strip (30 + 177.1 + 50 um)
     - 257.1 um
   * - Height with two 4 um margins
     - 265.1 um
   * - Aspect ratio, width / height
     - 2.20

The channels are 12 um, the largest that the requirements allow. The top's
cells and the four shared macros (6,256 um2) fill about 11% of the area outside
the partitions (estimate). The shared macros stand in the west region next to
the control, clock and scan pins on the west edge, with their pins facing east.
Top signals use M1 to M7, and only M7, running north and south, crosses a
partition.

Partition sites
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Instance
     - West edge (um)
     - East edge (um)
   * - ``u_pipe0``
     - 101.0
     - 211.7
   * - ``u_pipe1``
     - 223.7
     - 334.4
   * - ``u_pipe2``
     - 346.4
     - 457.1
   * - ``u_pipe3``
     - 469.1
     - 579.8

All partitions span 34.0 um to 211.1 um in y.

Monitor keep-out
~~~~~~~~~~~~~~~~

The process and thermal monitor (24 x 24 um) sits on the north edge, centered
at 60% of the width (x = 350.3 um). With its 2 um halo it covers x = 336.3 um
to 364.3 um and the top 26 um of the die. It is a hard placement blockage and a
routing blockage on M1 to M7 (Floorplanning, section "Applying proper
Blockages"). It lands over the channel between ``u_pipe1`` and ``u_pipe2`` and
the west 17.9 um of the north strip above ``u_pipe2``. About 28 um of strip are
left between the halo and the partitions, which hold some 580 M4 tracks and
440 M6 tracks for the 268-bit broadcast bus to pass below it. The pointer pins
of pipe 2 are placed east of x = 364.3 um.

Pin density
~~~~~~~~~~~

Each pipe has 593 header pins on the south edge below its partition. At the M5
pitch of 0.048 um they need 28.5 um, about a quarter of the 110.7 um width, so
they are spread with free tracks between them (Floorplanning, section
"Guidelines for placing block-level pins") along the 85.2 um of the partition's
south edge that has core rows beneath it, west of its record bank, so that
each output's buffer stands at its pin. The partition's south edge carries the
same 593 pins. Its north edge carries 309 pins (14.8 um at the same
pitch).

Clock trees
-----------

``core_clk`` and ``axi_clk`` enter on the west edge. ``core_clk`` runs from its
port along the north strip to the middle of the partition row, where it splits
into a two-level tree whose four leaves stand above the partitions' clock pins.
Every root-to-leaf path has the same buffers and wire lengths, because the clock
pins are spaced evenly. A like tree in the south strip is fed down the channel
between the middle two sites. Each partition clock pin hangs on a north leaf
through its own buffer.

The top's registers are grouped by region (west region, or the north or south
strip of the nearest site) and by whether a clock gate stands in front of
them. Each group hangs on the nearest leaf through a tap buffer and a pad that
stands in for the partition's insertion delay. The pads are sized at SS and FF
together against the sites' registers, that is the clock pin arrival plus the
mean insertion delay of the partition's registers (229.9 ps at SS and 140.5 ps
at FF, run encap_pipe-r8), which the partition's views stage writes beside its
Liberty. The view's own insertion delay (``max_clock_tree_path``) is that of
the latest register, 29.5 ps and 17.9 ps later. A pad is a few delay cells
(``HB4xp67``, about 72 ps at SS and 37 ps at FF each), farthest from the tap,
and a few buffers (``BUFx2``, about 18 ps and 10 ps) nearest it, which set the
arrival. The west region hangs on a line of trunk buffers that runs back from
the middle of the row, so that its clock passes through as many trunk stages as
the sites' does. ``axi_clk`` runs out and back along the same path a few rows
lower, so that the AXI half of the handshake follows the core half across
corners. A tap that stands more than one trunk stage (62 um) from the buffer
that feeds it gets a line of trunk buffers of its own up to it, since an
unrepeated wire's delay is the same at SS and FF while the sites' delay is
mostly cells: on run quinag_encap-r13 the west groups hung on one such wire
of 50 to 60 ps, and ``west_plain`` lay 41 ps earlier at SS than at FF
against the sites, more than whole pads can bring within the 20 ps at both
corners. The tree builder then builds each group's own tree.

The top guarantees that the mean clock arrival of every register group lies
within 20 ps of the sites' registers at SS and at FF. The partition's minimum
budgets rest on that figure (section Budgets). The clock is built in the
stages that own each part of it:

- The tree stage builds the trunks and the tree, gives each far group of a
  wide clock leaf a buffer of its own, fed beside the leaf's driver so that its
  registers pass as many stages as the rest of the leaf, sizes the pads on
  placement estimates and feeds a leaf buffer that is still more than 25 ps
  late from earlier up its clock path.
- The global-route stage sets the pads again on the global-route estimate, the
  site pins' and the clock gates' included, and repairs setup on that
  estimate.
- The ECO stage sets them once more on the extracted wires of the route stage
  and repairs, and repairs again on the wires of that first round. Its
  repairs time the nets that they change on placement estimates, which moved
  the worst setup path by 15.0 and 22.3 ps once routed (run
  quinag_encap-r13), so they repair setup to 25 ps. The sign-off's margins
  stay as they are.

Hold at the top is repaired through the partition's timing views, which carry
an early and a late clock-to-output group for each output. The ECO stage's
second round also runs flat timing with both levels' netlists and parasitics,
and a top register that flat timing reads under 4 ps and worse than the views
takes the gap as its hold uncertainty before the repair.

Macro clock pins are tapped ahead of the registers, so that a register that
drives a macro input directly meets the macro's 50 ps hold time. With an
advance of only 50 ps at SS (about 25 ps at FF), such a path gives 54 ps to
68 ps at FF against 58 ps to 63 ps of required hold with uncertainty and
derate. The routed layouts show that the advance is not what binds hold at the
macros, because hold repair pads the shortest paths. In run encap_pipe-r8 the
least hold slack at a macro input at FF is 24.6 ps, at ``u_profile0`` (advanced
58.1 ps), while ``u_bank3``, advanced only 41.5 ps, keeps 57.3 ps. The least
setup slack at a macro input at SS is 83.5 ps, on the bank-to-profile address
path, whose two ends are advanced alike.

The rule is therefore stated as a window on the routed layout. Each macro
clock is advanced 70 ps to 120 ps ahead of the register mean at SS and at
least 35 ps at FF, and every macro input must meet hold at FF and setup at SS
with the sign-off margins. The flow aims at 90 ps at SS and 45 ps or more at
FF. Room for hold buffers is kept at each macro pin edge.

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, with straps over
each macro and at least one pair of straps between macros (Floorplanning,
section "Qualifying floorplan"). The partition's power pins are its M6 straps.
At the top, M7 straps join the partitions' M6 pins, and M8 and M9 straps carry
power over the whole die. The supply is fed at bumps on M9, as the integration
notes describe.

Static IR drop is limited to 2.5% per rail across both levels. Because the
drops of the two levels add, the limit is split into 1.0% for the partition,
measured from its M6 pins, and 1.5% for the top, measured from the bumps.

Each SRAM is counted at 3 mW in total, an estimate set by the requirements. The
fakeram Liberty already gives a macro some power at the workload, so
``power.macro_mw`` adds only what the Liberty power falls short of 3 mW. The
28 macros then account for 84 mW. In the top's IR-drop run, each partition
draws the workload power of its own run at its M6 pins. A top run that left the
partitions unloaded would report the top's drop far too low.

SLVT cells are limited to 28% of the cells at each level. LVT is not limited.

Budgets
-------

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - Modes
     - Budget
   * - ``ptr*`` inputs
     - func, shift
     - 0.40 ns input delay on ``core_clk``
   * - ``hdr*`` outputs
     - func, shift
     - 0.45 ns output delay on ``core_clk``, 10 fF load
   * - ``s_axi_*``
     - func, shift
     - 1.1 ns input and output delay on ``axi_clk``
   * - ``core_rst_n``, ``axi_rst_n``
     - func, shift
     - 50% of the period of their clock
   * - ``scan_in``, ``scan_out``
     - func, shift
     - 50% of the period of their clock, in and out (setup in shift only)
   * - Every input and output
     - all
     - driven by ``BUFx4_ASAP7_75t_R``, 4 fF load unless stated above

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Setup uncertainty
     - 30 ps, all modes
   * - Hold uncertainty
     - 8 ps, all modes
   * - Clock pin offset
     - 20 ps between ``axi_clk`` and ``core_clk`` either way, added to both uncertainties on the paths between the two clocks, all modes
   * - On-chip variation
     - 5% derate at sign-off
   * - Macro timing
     - 10% derate on the typical-only SRAM views
   * - Corners
     - SS (0.63 V, 100 C) and FF, setup and hold at each

``axi_rst_n`` and scan chain 23 count from ``axi_clk``, which is ``core_clk``
divided by two in func and by one in shift. Half its period is therefore
1.0 ns in func and 5.0 ns in shift. ``core_rst_n`` and the other scan chains
get 0.5 ns and 5.0 ns from ``core_clk``.

The scan ports keep their budgets in func, where only hold is checked. With
``scan_en`` low every scan flop takes its functional input, and the tester
samples ``scan_out`` only while shifting, so neither setup path is real in
func. The hold checks stay because the flow closes func mode only, and a scan
path needs the same hold in both modes.

Partition budgets
~~~~~~~~~~~~~~~~~

Partition budgets are derived from the top so that both sides of each partition
boundary are registered. Outside each input lies one strip register's
clock-to-output, at most about 50 um of repeated wire through the strip, and
the skew between the top tree and the partition tree. That is budgeted at about
0.30 ns (estimate), and the same allowance is given outside each output. The
partition then has about 0.67 ns inside for each boundary path after
uncertainty. Because the strip registers sit at the same distance from their
partition at all sites, one set of budgets holds at all four, and flat timing
with extracted parasitics checks each site. The budget of each partition pin is
listed in the integration notes.

The minimum budgets cover the skew that the top's clock plan allows between a
site's registers and the top's boundary registers, 20 ps at SS and FF (section
Clock trees), plus 6 ps by which flat timing reads hold inside a block worse
than the block alone. An output therefore has a minimum delay of -26 ps. An
input also counts the least clock-to-output of the top flop that launches it,
20 ps at FF, and has a minimum delay of -6 ps.

The rest of a header path's hold need depends on the top's clock tree and is
met by the top's own hold repair, so that its margin lies in one place. In
run quinag_encap-r11, timed flat at all four sites with OCV and common-path
pessimism removal, that rest was on-chip variation on the clock paths beyond
their common point (about 28.5 ps at FF and 46 ps at SS, net of the common-path
credit), the early-late spread of the two trees (11 ps and 22 ps) and the header
register's hold time (5 ps). A budget that covered it would have to differ by
corner (-67 ps at FF and -98 ps at SS against the 20 ps group limit), which one
SDC can't state, and would rest on one layout's latencies. The partition pads
no output beyond its budget (no hold buffer on a header output in runs
encap_pipe-r8 and encap_pipe-r9), and the top repairs each header path once,
to its 10 ps margin, timed through views that carry the early delays (section
Clock trees). An earlier clock for the header registers alone would be bounded
by the 50 ps port register skew (46.8 ps at SS in run quinag_encap-r11), which
leaves about 3 ps.

Fill byte (ECO)
---------------

After the baseline is signed off, the fill rule changes as an ECO on the
partition master. A lane whose mask bit is clear (an unmapped lane) then
carries its profile's fill byte instead of zero. The fill byte is bits 237:230
of the profile macro 0 word. The other spare bits, 255:238 of macro 0 and
255:224 of macro 1, stay unused and reach no output. A lane whose mask bit is
set still carries zero when sel(i) is not below min(length, 8n). The
requirements change only unmapped bytes, and such a lane is mapped, since the
header mask marks it valid. The lane outputs and the register that sets the
fill byte are given in the interface specification, section Fill byte (ECO).

The fill byte is registered at edge 5 beside the profile word and again at
edge 6 beside the header mask. An unmapped lane leaves the crossbar as zero,
so the fill byte is ORed into it behind the partition output register. The
output registers have a QN output only, so each output bit already passes an
inverter there, and the ECO replaces it with one gate that also takes the fill
byte. The crossbar and its registers stay as they are, and the latency stays
7 cycles. The top does not change, because the profile shadows and the write
broadcast already carry all 256 bits of each macro word. The outline, the pins
and the four sites stay as they are, and the top is retimed flat.

The frozen RTL, model and testbench are not edited, so that ``make`` still
builds the baseline. The change to them is the patch ``eco/fill_byte.patch``.
``make eco-function`` applies it to a copy of the committed tree and runs the
model tests, the testbench and the mutants there, and ``make eco-synth``
synthesizes the patched partition. The patched testbench adds the run
``fill``, which checks the following on every pipe:

- every lane of profiles that map no lane, with fill bytes 0x5A and 0xA5, so
  that each fill bit takes both values on each lane
- a profile with fill byte 0x00 and every other spare bit of both macros set,
  which must read as zero on every lane
- split masks with a length of 12, selects of 32 and above and every count,
  where mapped lanes past the record keep zero
- records with different fill bytes back to back
- the fill byte rewritten six times, with lookups in the cycles before and
  after the delivering slot, and the other spare bits rewritten in both macros

The partition was synthesized from the committed tree and from the patched
copy with the same flow, which gives the baseline 6 cells more than run
encap_pipe-r7.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Baseline
     - With the ECO
     - Change
   * - Cells
     - 26,147
     - 26,216
     - +69 (0.3%)
   * - Flip-flops
     - 2,187
     - 2,203
     - +16
   * - Standard cell area
     - 3,024 um2
     - 3,069 um2
     - +45 um2 (1.5%)

The added area is within the 3% allowed. On the routed partition the ECO
changes the 512 output gates and adds the 16 flip-flops and the fill byte's
buffers. Free area is kept near the output stage for them.
