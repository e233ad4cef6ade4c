========================================
Quinag-ENCAP integration notes
========================================

Quinag-ENCAP is delivered as a hardened top level, ``quinag_encap``, which
contains four placements of one hardened partition, ``encap_pipe``. The chip
carries four copies of the top, each serving four egress pipes. The top sits
between the lookup stage, which abuts its north edge, and the rewrite stage
across the channel to its south. The built top measures 582.336 x 264.600 um
and the partition 110.592 x 176.040 um, on the placement grid nearest to the
outlines that the specification derives in section Floorplan.

Pins
----

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - North
     - ``ptr0_*`` to ``ptr3_*`` in pipe order from west to east, each group above its partition. The ``ptr2_*`` group is placed east of the monitor keep-out (x > 364.3 um).
   * - South
     - ``hdr0_*`` to ``hdr3_*`` in pipe order from west to east, each group below its partition.
   * - West
     - From north to south: ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, the AXI4-Lite write channels, read channels, ``scan_en``, ``scan_in`` and ``scan_out``.
   * - East
     - None.

Pointer buses start with their most significant bit in the west, as at the
partition, and AXI4-Lite buses with theirs in the north. Header buses run in
ascending bit order from west to east, and ``scan_in`` and ``scan_out`` from
north to south. North and south pins are on M5 and west pins on M4 and M6. The monitor keep-out (24 x 24 um with a 2 um halo,
centered at x = 350.3 um on the north edge) carries no pins and no M1 to M7
routing, and the chip's sensor plan fixes its site.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - North
     - From west to east: ``scan_en``, ``scan_in``, ``scan_out``, ``wr_data``, ``wr_addr``, ``wr_sel``, ``wr_valid``, ``core_clk``, ``core_rst_n``, ``ptr_valid``, ``ptr_slot``, ``ptr_addr``, ``ptr_count``, ``ptr_tag``. Each bus starts with its most significant bit in the west.
   * - South
     - From west to east: lanes 0 to 63, each as ``hdr_data`` bits 8i to 8i+7 followed by ``hdr_mask`` bit i, then ``hdr_valid`` and ``hdr_tag`` bits 0 to 15.
   * - East, west
     - None.

Partition pins are on M5 tracks, spread evenly and centered along the whole
north edge, and on the south edge along the run of core row west of the record
bank (x = 2.460 to 87.708 um). No output stands over a macro, and each output's
buffer stands at its pin (section Hold through the partition's timing views).
The write port faces the profile macros in the west and the pointer faces the
banks in the east. The master is placed unmirrored at all four sites, so
the pin order is the same at all sites.

Clocks
------

``core_clk`` runs at 1.0 GHz. ``axi_clk`` must come from the chip's divider as
``core_clk`` divided by two, and it must reach the ``axi_clk`` pin with its
rising edges aligned to ``core_clk`` rising edges at the ``core_clk`` pin. The
block constrains ``axi_clk`` as a clock generated from the ``core_clk`` pin.
The chip must bring the two rising edges to the pins within 20 ps of each other
at SS and at FF, either pin first. The crossing paths are closed with that
offset added to the 30 ps setup and 8 ps hold uncertainty, in both modes. In
shift mode both pins take the 100 MHz shift clock.

Clock latency at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's timing views carry the insertion delay of its latest register
from the ``core_clk`` pin (``max_clock_tree_path``): 249.0 ps at SS, 189.0 ps
at TT and 154.6 ps at FF in run encap_pipe-r11 (r10: 262.4, 197.2 and 160.7
ps). The views stage also writes the mean
insertion delay of the partition's registers beside each view
(``encap_pipe_<corner>.insertion``): 224.8 ps at SS, 169.1 ps at TT and
137.4 ps at FF in run encap_pipe-r11 (r10: 232.5, 175.1 and 142.4 ps). The top balances its register groups against the pin
arrival plus that mean. In release 1.0 it used the latest register, so its
header registers sat 16 to 25 ps after the sites' register mean at FF. The
top of run quinag_encap-r15 (commit cae2752, final stage, extracted wires;
``make clock-groups``, which prints them) delivers ``core_clk`` to the four
partition pins at 471.2, 467.5, 466.1 and 480.2 ps at SS and 300.9, 297.9,
289.5 and 296.8 ps at FF (``u_pipe0`` to ``u_pipe3``; r14: 456.3 to 465.8 ps
at SS and 287.5 to 292.9 ps at FF). The release 1.0 top's
tree delivered it at 416.4 to 426.8 ps at SS and 261.6 to 272.6 ps at FF (run
quinag_encap-r11, fifth ECO round; not measured again after the sixth and
seventh). The top's register groups lie within 20 ps of
the sites' registers at SS and FF (specification, section Clock trees;
``make clock-groups``). A chip
that uses the top's views sees the top's own insertion delay in
``quinag_encap_<corner>.lib``.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and synchronous, each to its
clock. Each must be driven by a flop on that clock, since the block budgets it
at 50% of that clock's period. They can be asserted and released independently,
and a one-cycle ``core_rst_n`` pulse is a full core reset. The core acts on
``core_rst_n`` one ``core_clk`` edge after the port, because the block registers
it before distribution. The behaviour of each reset is given in the interface
specification, section Resets.

Each partition's ``core_rst_n`` pin is driven by that register. It is launched
at the top's register clock and reaches every site well within the 50% of the
period that the partition budgets for it, while the pin at the top keeps its
own 50% budget for the short path to the register.

Scan
----

``scan_en`` is held low in functional mode and high for the whole shift. The
24 chains are numbered by their ``scan_in`` and ``scan_out`` bit.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Chains
     - Clock
     - Flops
   * - 4p+c (0 to 15)
     - ``core_clk``
     - Chain c of ``u_pipe<p>``
   * - 16 to 22
     - ``core_clk``
     - Top flops on ``core_clk``
   * - 23
     - ``axi_clk``
     - Top flops on ``axi_clk``

No chain holds more than 1,000 flops. The scan flops have only a QN output, so
a chain with an odd number of flops returns its input pattern inverted. The
chain lengths are those of the stitched netlist. Scan ports are budgeted at 50%
of the 10 ns shift period.

Partition budgets
-----------------

The partition is hardened with these budgets, derived from the top in the
specification, section Budgets. One set holds at all four sites, and flat
timing of the top with the extracted parasitics of both levels checks them.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Pins
     - Mode
     - Budget
   * - ``ptr_*``, ``wr_*``
     - func
     - 0.30 ns input delay (max), -6 ps (min), on ``core_clk``
   * - ``hdr_*``
     - func
     - 0.30 ns output delay (max), -26 ps (min), 10 fF load
   * - ``core_rst_n``
     - func, shift
     - 50% of the clock period (0.50 ns in func, 5.0 ns in shift) (max), -6 ps (min)
   * - ``scan_in``, ``scan_out``
     - func, shift
     - 50% of the clock period (max), -6 ps in and -26 ps out (min); setup in shift only
   * - ``scan_en``
     - func, shift
     - Constant, low in func and high in shift
   * - Every input and output
     - all
     - Driven by ``BUFx4_ASAP7_75t_R``, 4 fF load unless stated above

The delays count from the mean clock arrival at the partition's registers
(``at_mean_arrival`` of the sign-off tool's SDC helpers), so that the outside
launch and capture sit where the top's clock plan puts its boundary registers.
The minimum budgets cover the 20 ps that the top's clock plan allows between a
site's registers and the top's boundary registers, plus 6 ps by which flat
timing reads hold worse than the block alone; an input also counts the top
flop's least clock-to-output, 20 ps at FF (specification, section Partition
budgets). ``make handoff`` writes these budgets as one SDC a mode,
``encap_pipe_budgets_func.sdc`` and ``encap_pipe_budgets_shift.sdc``.

In the hand-off SDCs each ``at_mean_arrival`` is replaced by the words that it
gave on the routed level, ``-clock CLOCK -reference_pin PIN``, with the
level's parasitics read at the slow, typical and fast corners, so that the
files need no procedure of the sign-off tool. The reference register is the
one whose clock arrival lies nearest its clock's mean at every corner. The
choice counts: on the release build's partition, with the reference moved
from ``hdr_data[406]`` to ``hdr_data[0]``, worst hold at FF in func read
9.400 ps against 11.664 ps. Each written SDC is read again, without the
helpers, in a session of its own, and ``make handoff`` fails unless its worst
setup and hold slacks at the three corners equal those of the project's SDC.

The top's port budgets, the clock uncertainty and the derates are given in the
specification, section Budgets.

Hold through the partition's timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output of a partition timing view has two clock-to-output groups from
the same clock pin. The first holds the late delay, the second the early
delay and carries ``sdf_cond : "early"``, since OpenSTA keeps only one of two
groups that match in pins, type and conditions. The late analysis takes the
larger delay and slew of the two, the early analysis the smaller. A tool that
reads only one group per arc pair must be given the second one for hold. Both
groups carry the slew at the port. Each input's hold check holds the largest
derated margin over its paths.

The groups hold delays without the derates, which the next level applies to
every arc as it does to its own cells. The views stage writes OpenSTA's
``write_timing_model`` and then anchors each table on the arrival and port
slew that it measures with no load and no derates: the delays are scaled to
the measured arrival at no load, the slews moved to the port's. The early
delays are measured with the clock pin driven by a ``BUFx8``, as the top
drives each partition pin, with that buffer's own delay taken off, and set
0.7 ps short. The early table is the late one moved by the early path's gain
at no load, except at an output launched by more than one register (the
fill-byte ECO's header data outputs, where the data, fill and mask registers
meet in one OAI21): there the early path may leave by other gates than the
late one and grow with the load at a rate of its own, so the views stage
measures the early less the late growth at each load of the table's index
and adds it to the early delays and slews. OpenSTA drops a port net's wire
capacitance once a load is set on the port, so each load is set on top of
the wire's own capacitance. Outputs carry no capacitance of their own, since their arcs
already hold the net inside the partition, and the SDC's port loads are left
out of the session.

A table of the driver against the load at the pin can't hold a wire inside
the partition between the driver and the pin, which the next level's load
sees through its resistance. Each output's port buffer therefore stands at
its pin, on a row beside the edge, and any long wire lies ahead of the buffer,
inside the timed arcs. No output pin stands over a macro: the south pins keep
to the run of core row west of the south-east record bank, and the scan pins
lead the north edge. Three faults of the first early and late views were found
this way on run encap_pipe-r10 and are fixed (commits e5ba8d5 and 0123175):
the model had been written with the derates in force, which the top then
applied again; it had been written after the session had timed the design
with the SDC's 10 fF on the header outputs, which OpenSTA kept in the port's
net (the model's delay at ``hdr_data[25]`` was 223.0 ps at FF after timing and
207.9 ps in a fresh session); and each output's inner net was counted again as
its pin capacitance.

``make view-hold`` times the top twice, through the views and flat with both
levels' parasitics and their coupling capacitance, and compares the hold
slack of every path that starts at a partition output (func mode, SS and FF,
all four sites, 2,392 paths a case). It fails where a view reads more than
0.05 ps better or more than 2 ps worse than flat. Each row below is one
``make view-hold`` (or its ECO form) on the release 1.0 top and ECO top
(run quinag_encap-r11 and its ECO), with the partition named, then four on
run quinag_encap-r14 and its ECO top quinag_encap_eco-r5 (commit bb23ca5),
then four on run quinag_encap-r15 and its ECO top quinag_encap_eco-r6
(commit cae2752). The next rows time the netlist and parasitics of run
r15's top, laid out on run r11's views, with the later partitions' netlists,
parasitics and views (commit c62c73f). The next three run quinag_encap-r16,
the top laid out on run r14's views, and its ECO top quinag_encap_eco-r7
(commit de2697d), the next two the views of commit 8fb97f0 (run
encap_pipe_eco-r6) in eco-r7's netlist and parasitics, and the last two the
ECO top laid out on them (run quinag_encap_eco-r8):

.. list-table::
   :header-rows: 1

   * - Partition and views, corner
     - Most better than flat
     - Most worse
     - Paths better by more than 0.05 ps
     - Paths worse by more than 2 ps
   * - r8, late-only views (release 1.0), FF
     - 9.7 ps (``hdr0_data[28]``)
     - not counted
     - not counted
     - not counted
   * - r8, first early and late views (commit 8264395), FF
     - none (-0.56 ps)
     - 6.7 ps (``scan_out[10]``, ``u_pipe2``)
     - 0
     - 31
   * - r8, first early and late views, SS
     - 0.01 ps
     - 5.4 ps (``scan_out[6]``)
     - not counted
     - 18
   * - r10, first early and late views, FF
     - 14.3 ps (``hdr0_data[25]``)
     - none (+1.1 ps)
     - all 2,392
     - 0
   * - r10, derates once and no output capacitance (commit e5ba8d5), FF
     - 1.2 ps (``hdr0_mask[14]``)
     - 11.5 ps (``scan_out[10]``)
     - not counted
     - not counted
   * - r10, derates once and no output capacitance, SS
     - 4.8 ps (``hdr0_mask[14]``)
     - 16.5 ps (``scan_out[4]``)
     - not counted
     - not counted
   * - r10, anchored views (commit 0123175), FF
     - none (-0.13 ps)
     - 4.2 ps (``scan_out[11]``, ``u_pipe2``)
     - 0
     - 8, all ``scan_out``
   * - r10, anchored views, SS
     - 1.15 ps (``hdr1_data[212]``)
     - 2.5 ps (``scan_out[4]``)
     - 192
     - 1
   * - ECO of r10, anchored views, FF
     - none (-0.07 ps)
     - 4.2 ps (``scan_out[11]``)
     - 0
     - 8
   * - ECO of r10, anchored views, SS
     - 1.28 ps (``hdr0_data[212]``)
     - 2.5 ps (``scan_out[4]``)
     - 560
     - 1
   * - r10, anchored views, in top r14, FF
     - none (-0.14 ps)
     - 5.26 ps (``scan_out[9]``, ``u_pipe2``)
     - 0
     - 9: 8 ``scan_out`` and ``hdr0_tag[1]`` (2.44 ps)
   * - r10, anchored views, in top r14, SS
     - 1.25 ps (``hdr2_data[247]``)
     - 2.10 ps (``scan_out[9]``)
     - 386
     - 1
   * - ECO of r10, anchored views, in ECO top r5, FF
     - none (-0.09 ps)
     - 5.26 ps (``scan_out[9]``)
     - 0
     - 9, as in the baseline
   * - ECO of r10, anchored views, in ECO top r5, SS
     - 1.38 ps (``hdr2_mask[32]``)
     - 2.10 ps (``scan_out[9]``)
     - 898
     - 1
   * - r11, anchored views, in top r15, FF
     - none (+0.03 ps, ``hdr1_data[292]``)
     - 13.30 ps (``hdr_valid`` of ``u_pipe2`` into ``hdr2_valid``)
     - 0
     - 18: the 4 ``hdr_valid`` into the header valid registers (11.9 to 13.3 ps) and into the header clock gates (7.4 to 8.4 ps), and 10 ``scan_out`` (up to 4.70 ps)
   * - r11, anchored views, in top r15, SS
     - 1.32 ps (``hdr3_data[292]``)
     - 7.97 ps (``hdr_valid`` of ``u_pipe2`` into the enable of ``u_header2``'s clock gate)
     - 485
     - 9: the 8 ``hdr_valid`` paths and ``scan_out[5]``
   * - ECO of r11 (eco-r3), anchored views, in ECO top r6, FF
     - 0.09 ps (``hdr1_data[292]``)
     - 11.39 ps (``hdr_valid`` of ``u_pipe0``)
     - 1
     - 17: the 8 ``hdr_valid`` paths, 8 ``scan_out`` and ``hdr0_tag[1]``
   * - ECO of r11 (eco-r3), anchored views, in ECO top r6, SS
     - 1.52 ps (``hdr3_data[183]``)
     - 7.11 ps (``hdr_valid`` of ``u_pipe2``)
     - 1,063
     - 9: the 8 ``hdr_valid`` paths and ``scan_out[5]``
   * - r12, buffers at their pins, pins as in r11, in top r15, FF
     - none (-0.41 ps)
     - 4.02 ps (``scan_out[10]``, ``u_pipe2``)
     - 0
     - 12: 6 ``scan_out`` and 6 ``hdr_valid`` paths, whose pins stand over a record bank
   * - r12, buffers at their pins, pins as in r11, in top r15, SS
     - 0.73 ps (``hdr3_data[508]``)
     - 1.90 ps (``hdr_valid`` of ``u_pipe0``)
     - 330
     - 0
   * - r14, buffers at their pins, no output pin over a macro, early delays 0.5 ps short, in top r15, FF
     - none (-0.49 ps)
     - 1.67 ps (``scan_out[11]``, ``u_pipe2``)
     - 0
     - 0
   * - r14, as above, SS
     - 0.11 ps (``hdr3_data[316]``)
     - 1.08 ps (``scan_out[11]``)
     - 37
     - 0
   * - r14, early delays 0.7 ps short (the current views), in top r15, FF
     - none (-0.68 ps)
     - 1.86 ps (``scan_out[11]``, ``u_pipe2``)
     - 0
     - 0
   * - r14, early delays 0.7 ps short, in top r15, SS
     - none (-0.08 ps)
     - 1.27 ps (``scan_out[11]``)
     - 0
     - 0
   * - r14, early delays 0.7 ps short, in top r16 laid out on them, FF
     - none (-0.69 ps)
     - 1.44 ps (``scan_out[2]`` of ``u_pipe1``)
     - 0
     - 0
   * - r14, early delays 0.7 ps short, in top r16, SS
     - none (-0.10 ps)
     - 0.93 ps (``hdr_valid`` of ``u_pipe0``)
     - 0
     - 0
   * - ECO of r14 (eco-r5), in the ECO top on r16 (eco-r7), FF
     - none (-0.58 ps)
     - 1.50 ps (``hdr0_data[508]``)
     - 0
     - 0
   * - ECO of r14 (eco-r5), in the ECO top on r16 (eco-r7), SS
     - 0.43 ps (``hdr2_data[237]``)
     - 0.97 ps (``hdr2_data[503]``)
     - 168
     - 0
   * - ECO of r14 with the early growth measured at outputs of more than one register (eco-r6, commit 8fb97f0), in eco-r7, FF
     - none (-0.69 ps)
     - 1.49 ps (``hdr0_data[508]``)
     - 0
     - 0
   * - eco-r6, in eco-r7, SS
     - none (-0.02 ps)
     - 1.03 ps (``hdr2_data[503]``)
     - 0
     - 0
   * - eco-r6, in the ECO top eco-r8 laid out on them, FF
     - none (-0.69 ps)
     - 1.49 ps (``hdr0_data[508]``)
     - 0
     - 0
   * - eco-r6, in eco-r8, SS
     - none (-0.02 ps)
     - 1.03 ps (``hdr2_data[503]``)
     - 0
     - 0

The r8 views of commit 8264395 were written in a session whose tables came
out near the underated delays, so their faults did not show on that layout;
the same script gave r10's tables 15 ps later. What is left with every
output's buffer at its pin is a spread of the one-load table against the
wires around each port: at SS the top's net behind a header output shields
part of its capacitance, which the table counts whole. The current views
(run encap_pipe-r14) read the median output 0.89 ps worse than flat at FF
and 0.34 ps worse at SS in top r15's netlist, and every output path within
the check's bounds. In run quinag_encap-r16, the top laid out on them,
every output reads 0.69 to 1.44 ps worse at FF and 0.10 to 0.93 ps worse at
SS, none better, and ``make view-hold`` passes. In its ECO top (run
quinag_encap_eco-r8, with the ECO partition's views of run
encap_pipe_eco-r6) every output reads 0.69 to 1.49 ps worse at FF and 0.02
to 1.03 ps worse at SS, none better, and ``make view-hold-eco`` passes. Inputs never read better
through the views than flat, and up to 51.2 ps worse at FF and 85.9 ps at SS
in r16 where the top drives a slow slew (``u_pipe3/wr_data[35]``).
Hold into the top is still also checked flat (``make flat-timing``), which
reads the partitions' netlists and parasitics with coupling capacitance kept.

Power
-----

The top takes its supply from bumps on M9. The partitions have no bumps and are
fed at their M6 strap pins through the top's M7 straps.

The bump sites of each rail form a 50 um square grid over the whole top. VDD
sites lie at x = 25 + 50i and y = 25 + 50j, and VSS sites at x = 50 + 50i and
y = 50 + 50j (in um), for all whole i and j that keep the site inside the die.
Each site is moved to the nearest M9 strap of the same rail. The
582.336 x 264.600 um outline gives 60 VDD and 55 VSS sites. The flow writes the
coordinates from the die size of the built top, and the top's IR-drop run takes
them as its power sources. The chip's bump map must put a bump of the same rail
at each site.

Static IR drop is limited to 2.5% per rail, measured from the bumps. Because
the drops of the two levels add, 1.0% is given to the partition, measured from
its M6 pins, and 1.5% to the top, measured from the bumps. Drop in the package
and above the bumps is outside this budget. In the top's IR-drop run each
partition draws its own workload power at its M6 pins, and each SRAM counts
3 mW.

Open items
----------

The current layouts are signed off level by level. On the RTL of commit
386fb62 the partition (run encap_pipe-r14), its fill-byte ECO (run
encap_pipe_eco-r6), the top laid out on r14's views (run quinag_encap-r16)
and its ECO top (run quinag_encap_eco-r8) pass ``signoff``, and the
project's own checks pass on them, ``make view-hold`` and ``make
view-hold-eco`` among them (section Hold through the partition's timing
views). signoff/pending is empty. What stays open is a release built in one
run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Releases
     - Release 1.0 (commit 020302e) and release 1.1 (commit fd70a9f) were built from an empty build folder with ``make signoff``, on RTL before commit 386fb62. Release 1.1 is not signed off, because ``make view-hold`` and ``make view-hold-eco`` failed in it. No release has been built on the current RTL. ``make handoff`` ran on the current layouts (runs quinag_encap-r16 and quinag_encap_eco-r8), and all eight self-contained SDCs read back with worst slacks equal to the project's SDC at SS, TT and FF.

The partition's IR drop is 0.37% at 24.75 mW against its 1.0% share (run
encap_pipe-r14). The top's is 1.14% at 116.58 mW against its 1.5% share
(run quinag_encap-r16; VSS at ``u_slab_table``, VDD 1.00%).

Deliverables
------------

``make handoff`` builds both levels, the fill-byte ECO of the partition and
the top signed off again with it, and copies their views into
``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Folder
     - Content
   * - ``baseline/encap_pipe``
     - The partition as signed off before the ECO
   * - ``baseline/quinag_encap``
     - The top with four baseline partitions
   * - ``eco/encap_pipe``
     - The partition after the fill-byte ECO, and its routed database ``encap_pipe_eco.odb``
   * - ``eco/quinag_encap``
     - The baseline top's routed database with the changed partition's abstract swapped in, with hold buffers added against flat timing, its GDS merged with the changed partition, and its views timed with the changed partition's

Each level's folder holds these views:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``final.gds``
     - Layout with the kit's cells and the fakeram macros merged in (the top's with the partition's too)
   * - ``<level>.lef``
     - Abstract with pins, obstructions and the M6 (partition) or M9 (top) power pins
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS, TT and FF, each written in a session of its own from an SDC without the port driving cell, with an early and a late clock-to-output group for each output (section Hold through the partition's timing views)
   * - ``<level>_slow.insertion``, ``_fast.insertion``
     - Mean clock insertion delay of the level's registers in ps, the figure that the top balances its register groups against
   * - ``<level>.v``
     - Routed Verilog netlist with the scan chains stitched
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Extracted parasitics under each corner's name; the three files are one extraction, since the kit's extraction rules have one RC corner, and differ only in their date line
   * - ``<level>_func.sdc``, ``_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes, self-contained: the level's shared SDC spliced in, and ``at_mean_arrival`` replaced by the reference register that it chose on the routed level (section Partition budgets)
   * - ``encap_pipe_budgets_func.sdc``, ``_shift.sdc``
     - The partition's budgets, one self-contained SDC a mode

Each view comes from the flow's stages: the GDS from the ``final`` stage, the
abstract, timing models, netlist and parasitics from the ``views`` stage, one
corner a session. The ECO partition is built by a scripted stage on a copy of
the baseline's routed database (``make eco-partition``); the ECO top takes
a copy of the baseline top's final database with the changed partition's
abstract swapped in (``flow/quinag_encap/eco_abstract.py``), takes hold
buffers against flat timing, and is merged and modelled again with the
changed partition (``make eco-top``). The partition views are built first,
since the top reads the partition's LEF, Liberty and GDS. ``signoff`` times
the top through the partition's Liberty model; the project's flat timing
(``make flat-timing``) times both levels' netlists and SPEF together, and
hold at the top is closed against it.
