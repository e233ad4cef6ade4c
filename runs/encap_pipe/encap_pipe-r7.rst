encap_pipe-r7: sign-off of the r6 layout with the current RTL
=============================================================

The layout, netlist and views of run r6 were signed off again after commit
b21c0d3, whose partition netlist is the same byte for byte::

    signoff run signoff/encap_pipe.toml -j 4 --record --out build/signoff/encap_pipe-full
    PASS  gatesim      10 of 10 items passed, 1121 s
    PASS  mutants      2 of 2 items passed, 1322 s
    SIGNOFF PASS encap_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Gate simulation now passes from every start. The figures are those of r5 and
r6 (setup +154.8 ps at SS, hold +8.3 ps at FF, 24.8 mW, IR drop 0.40%).

The mutant check passes with 29 of 30 and 20 of 20 in control logic, but
leaves one survivor that r5 did not::

    survivor 19 (all): rtl/pipe/record_stage.sv:64: bit 47 of
    '{64{granule_bank[granule][0]}} & bank_read_data[0]' stuck at 0

The bench's random lookups changed with the new reset tests, and none of
them now reads bit 47 of a bank 0 word at that granule position into a kept
byte. The bench needs a directed lookup that covers every bank bit at every
granule position.
