quinag_encap-r5: first routed top, GDS and whole sign-off
=========================================================

This run took the placed database of r4 through the clock trees, routing,
ECO and GDS (``make -f flow/flow.mk LEVEL=quinag_encap THREADS=8 final``,
commit 44e4464, partition views of run encap_pipe-r6), and was signed off
with ``signoff run signoff/quinag_encap.toml -j 8 --record --out
build/signoff/quinag_encap-full``. It is the first top with a GDS. Timing
is not met.

Clock trees
-----------

A first attempt with only the extra hold margins of r4 still found the AXI
half 163 ps late at SS after the tree's repair. The delay chain at the
``axi_clk`` root had been measured with its fifty buffers stacked on one
spot, with no wire between them. Legalized, each drives about 2 um, and the
chain came out 75 ps slower. The SRAM branches lost 10 to 40 ps of advance
the same way. The tree stage now legalizes before each measurement.

.. list-table:: Tree stage results (ps)
   :header-rows: 1

   * - Figure
     - r4
     - r5
   * - AXI half against core half, SS
     - +167.0
     - +92.0
   * - AXI half against core half, FF
     - -14.8
     - -56.0
   * - setup WNS, SS
     - -90.7
     - -12.8
   * - hold WNS, SS
     - -84.2
     - -1.7
   * - hold WNS, FF
     - -10.3
     - -1.1

Global routing left no overflow and setup -97.5 ps at SS, hold -54.2 ps at
SS and -29.7 ps at FF, with no repair in that stage.

Routing and ECO
---------------

Detailed routing converged in 39 passes and 50 minutes, from 9,207 markers
in the first to none, on 477 mm of wire. On the routed wires the ECO stage
found setup -152.2 ps at SS and hold -52.8 ps at SS and -34.2 ps at FF. It
inserted 4,046 hold buffers on 2,567 endpoints, repaired 194 setup
endpoints, moved three SRAM feed buffers and routed 8,160 nets again, from
4,759 markers to none in 35 minutes::

    eco: u_profile_shadow0.u_macro clock from delaynet_1_core_clk, advance 89.4/52.3 ps expected at SS/FF
    eco: u_profile_shadow1.u_macro clock from delaynet_38_core_clk, advance 94.4/58.1 ps expected at SS/FF
    eco: u_slab_table.u_macro clock from delaynet_64_core_clk, advance 87.1/54.1 ps expected at SS/FF

The move of ``u_profile_shadow0.u_macro`` failed. Its new tap lies 420 um
east of the macro, the feed wire came out several hundred ps slower than
the 0.2 ps per um that the stage assumes, and the macro's clock now arrives
275 ps after the register mean instead of ahead of it
(``quinag_encap-r5-sram-clocks.txt``). Every hold miss below is on that
macro's inputs. The stage must keep its taps near the SRAM, which run
encap_pipe-r5 already asked for.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Setup, func, SS
     - -19.4 ps on 14 endpoints (``site_sel[0]`` to ``pipe2_wr_data[21]``)
     - 0
   * - Hold, func, FF
     - -321.4 ps on 364 endpoints, all at ``u_profile_shadow0.u_macro``
     - 0
   * - Setup, shift, SS
     - -657.6 ps from ``axi_rst_n``, -208.7 ps to ``scan_out[23]``
     - 0
   * - Port register skew, SS
     - 101.7 ps (``hdr3_valid``)
     - 50 ps
   * - Slew
     - 1.076 ns at ``sram_clock_buffer_0/A``, the moved feed wire
     - 320 ps
   * - Scan chains
     - 24 chains, 4,113 flops of the top's own, every partition chain passed through
     - 1,000 flops

The setup miss in func is the broadcast path from the site select to the
pipe write-data registers, 893 ps of logic and wire that the tree clocks
205 ps later at its start than at its end. In shift mode ``axi_clk`` runs
at the core period, and the AXI reset and scan output budgets, which count
half the AXI period as one core period, then leave less than nothing.

The verdict line::

    SIGNOFF FAIL quinag_encap (not signed off): 7 passed; failed: gatesim, equiv, rtl, placement,
    macros, grid, routing, antenna, power, ir, corners, parasitics, constrained, exceptions, levels,
    record; open: structure, crossings, drc, lvs, slack, clocks, electrical, sdc

Every failed check failed on one item only, a row of signoff/pending that
still described the unrouted top and under which nothing now fails. Those
rows are removed. Bench, coverage (100% of lines and branches), gate
simulation on both netlists, mutants (29 of 30, survivor 28 on a spare
profile bit, and 20 of 20), equivalence, the grid, IR drop (0.98% at
117.0 mW) and the levels check against run encap_pipe-r7 passed.

The structure check found the constant low bits of the two responses and
the unread address and protection inputs, and the crossings check the scan
inputs of the partitions. Each is now listed with its reason in the top's
configuration, and ``--only structure,crossings`` then passes but for the
removed rows (build/signoff/top-cfg). The SRAM power counted Liberty alone,
2.82 to 2.88 mW per macro; ``power.macro_mw`` now adds the rest.

GDS
---

The top's GDS step read the partition's GDS into the top's layout, where
seven of its twelve via cells (``VIA_VIA45`` and others) have names that the
top's DEF gives to different vias. KLayout merged each pair into one cell,
so ``encap_pipe`` was not drawn as in its library, which failed the cell
comparison of DRC and LVS, and the merged vias drew extra shapes. The step
now renames a block's clashing via cells and empties its copies of library
cells that are already read. In the restreamed GDS the partition cell holds
exactly the shapes of its own GDS.

Not checked in this run: a DRC and LVS run on the restreamed GDS (see
below), and a whole sign-off after the pending rows were rewritten.
