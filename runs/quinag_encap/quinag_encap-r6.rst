quinag_encap-r6: ECO again with SRAM feeds kept near their SRAM
================================================================

This run repeated the ECO stage of r5 on its routed database, with the tap
search of the SRAM clock move limited to 60 um around the SRAM (commit
7275da5, ``make -f flow/flow.mk LEVEL=quinag_encap THREADS=8 final``), and
streamed the GDS with the fixed via handling of commit b3dba94. It was
signed off with ``signoff run signoff/quinag_encap.toml -j 8 --record --out
build/signoff/quinag_encap-r6`` after signoff/pending had been rewritten.

ECO
---

The stage moved one feed, to a tap beside the macro, inserted 4,024 hold
buffers on 2,555 endpoints and routed 8,135 nets again, from 4,592 markers
to none in 45 minutes::

    eco: u_profile_shadow0.u_macro clock from delaynet_42_core_clk, advance 74.7/38.9 ps expected at SS/FF

.. list-table:: After the ECO (``report_stage final``, ps)
   :header-rows: 1

   * - Figure
     - r5
     - r6
   * - setup WNS, SS
     - -19.4
     - -15.0
   * - setup TNS, SS
     - -108.5
     - -74.7
   * - hold WNS, SS
     - -292.6
     - +7.1
   * - hold WNS, FF
     - -321.4
     - -1.3
   * - ``u_profile_shadow0.u_macro`` advance, SS / FF
     - -275.1 / -278.1
     - 72.6 / 36.8

Three shared SRAMs still sit outside the planned advance
(``quinag_encap-r6-sram-clocks.txt``): both profile shadows at about 37 ps at
FF and the slab table at 130.3 ps at SS, since no tap within 60 um does
better. Hold at their inputs is met.

Sign-off
--------

The verdict line::

    SIGNOFF OPEN quinag_encap (not signed off): 24 passed; open: drc, slack, clocks, electrical, sdc;
    not applicable: frozen, antenna, rebuilt, faults, record

Everything that failed stands in signoff/pending. LVS, structure, crossings,
gate simulation on both netlists, equivalence, the levels check against run
encap_pipe-r7, coverage (100% of lines and branches) and mutants (29 of 30
and 20 of 20) pass. IR drop is 1.05% of the 1.5% at 117.6 mW, with each
shared SRAM now counted at 3 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - Limit
   * - Setup, func, SS
     - -15.0 ps on 12 endpoints (``site_sel[0]`` to ``pipe2_wr_data[21]``)
     - 0
   * - Hold, func, FF
     - -27.5 ps on 98 endpoints (``ptr3_slot`` to ``pipe3_ptr_slot``)
     - 0
   * - Setup, shift, SS
     - -657.5 ps from ``axi_rst_n``, -208.7 ps to ``scan_out[23]``
     - 0
   * - Port register skew, SS
     - 100.9 ps
     - 50 ps
   * - Slew
     - 0.344 ns at ``input204/Y``
     - 0.32 ns
   * - DRC
     - 43,554 markers, all V6 spacing in the grid's via arrays
     - none
   * - Flat timing (``make flat-timing``)
     - setup -26.7 ps at SS, hold -73.6 ps at SS and -54.1 ps at FF
     - 0

The M4 markers of r5 are gone with the via fix of the GDS step. The scan
shift through all 24 chains and the floorplan check pass on this database.
Not done: a grid with the wider M6 to M7 cut pitch, a regional clock tree,
and budgets for shift mode, each of which rebuilds the top.
