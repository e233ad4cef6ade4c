encap_pipe-r6: rebuild from a clean build folder, gate simulation failure
=======================================================================

The build folder of run r5 was gone, so the partition was built again from
the committed files of commit da3b3fa, whose partition files equal those of
r5 (``make -f flow/flow.mk LEVEL=encap_pipe THREADS=8 final views``, 48
minutes from synthesis to the views), and signed off with ``signoff run
signoff/encap_pipe.toml -j 4 --record --out build/signoff/encap_pipe-full``.

Repeatability
-------------

At the same thread count the run repeated r5: detailed routing went through
5,050, 4,285, 130 and 0 markers in its last four passes, and the ECO stage
made the same two SRAM feed moves and one hold buffer::

    eco: u_bank1.u_macro clock from clknet_1_0__leaf_core_clk, advance 85.4/50.4 ps expected at SS/FF
    eco: u_bank3.u_macro clock from delaynet_5_core_clk, advance 83.6/43.4 ps expected at SS/FF
    eco: 3 cells added, resized or moved

Sign-off gave the figures of r5: setup slack +154.8 ps at SS, hold slack
+8.3 ps at FF, 33,925 cells, 51.2% utilization, IR drop 0.40%, 24.8 mW, no
DRC or router marker.

Verdict
-------

``SIGNOFF FAIL``: 26 checks passed and ``gatesim`` failed all ten runs, on
the synthesized and on the final netlist, from the third random start::

    FAIL  gatesim      0 of 10 items passed, 1008 s
        fail synth/test=lookup: fails from seed3: %Error: request_executor.sv:218:
        Assertion failed in quinag_encap_tb.dut.u_executor: 'assert' failed.

The partition is simulated inside the top's RTL. Commit bdce9d5 had given
the executor's assertion the retimed core reset, a register that is unknown
before its first clock, so the assertion judged the first edge from a random
start (design review D2). Commit b0cd121 holds the top's assertions off on
the raw ``core_rst_n`` again.

The partition's own write-slot assertion has the same fault at the top,
where its reset pin now comes from the retimed register. A first fix gave it
a flag that starts at zero. Yosys then numbered the partition's netlist
differently, and a rebuild of the partition from that netlist placed far
worse (setup -755.4 ps after global placement, -18.2 ps after placement,
against +229.0 ps and +229.4 ps here), so the rebuild was stopped during
global routing. Commit b21c0d3 holds the assertion off with ``$past`` inside
the assertion instead, which synthesis ignores. The synthesized netlist is
then byte for byte that of this run, so this run's layout and views stand,
and run r7 signs them off with the current RTL.
