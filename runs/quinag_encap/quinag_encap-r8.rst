quinag_encap-r8: reset register in the middle, stopped at detailed routing
=========================================================================

Run r8 started from global placement at commit cd8830c, with the retimed
core reset register fixed above the middle of the partition row. Placement
gave +54.1 ps of setup at SS with ideal clocks (r7: +5.9 ps), and the reset
fan-out left the list of worst paths.

At the tree stage setup was +5.5 ps at SS and hold +10.0 ps at FF after
repair, which met 1,670 endpoints with 3,415 buffers. The register groups lay
between -19.2 ps (AXI, SS) and +23.9 ps (the broadcast queue's gated group,
SS) of the sites.

Global routing overflowed nowhere. Setup was -105.8 ps at SS before repair and
-63.3 ps after it, on the broadcast from ``site_sel`` to the pipes' write-data
registers (quinag_encap-r8-setup-gr-SS.txt)::

    499.7 ^ core_clk_return_5/Y (BUFx12f_ASAP7_75t_L)
    577.9 ^ west_gated_clock/Y (BUFx8_ASAP7_75t_L)
    684.5 ^ u_broadcast.u_queue_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   slew 184.5
    831.6 ^ site_sel[2]$_DFF_P_/CLK
   1703.4 ^ pipe2_wr_data[11]$_DFF_P_/CLK   (next edge)
    -63.3   slack (VIOLATED)

The broadcast queue's clock gate is the ICGx1 of the RTL's wrapper. It drives
the root buffer of a 267-register tree with a 184 ps slew and takes 107 ps,
and its tree spreads the group by some 50 ps, so ``site_sel[2]`` is clocked
128 ps after the write-data register that it feeds. With placement
parasitics the same launch arrives 26 ps earlier. The run was stopped in
detailed routing, and r9 upsizes every gate that starts a group's tree to
ICGx4 before the tree is built.
