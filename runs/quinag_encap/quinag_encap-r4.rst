quinag_encap-r4: retimed core reset, placed and stopped in global routing
=========================================================================

This run rebuilt the top from synthesis with the retimed core reset of
design review D1 (commit da3b3fa), on partition views written by run
encap_pipe-r6 (``make -f flow/flow.mk LEVEL=quinag_encap THREADS=8
final``). It stopped in the global routing stage, whose hold repair had not
finished a pass after 20 minutes, and decided the changes of run r5.

Placement
---------

.. list-table:: Figures of ``report_stage`` (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Setup TNS, SS
     - Hold WNS, SS
     - Hold WNS, FF
   * - place, r2 (reset from the port)
     - -64.2
     - -136.4
     -
     - -6.8
   * - place, r4
     - -8.0
     - -8.0
     - +29.4
     - -10.7
   * - cts, r4
     - -90.7
     - -3,023.9
     - -84.2
     - -10.3
   * - global route before repair, r4
     - -116.8
     - -5,396.1
     - -49.8
     - -20.9

With the reset registered on the west edge, placed setup at SS is -8.0 ps,
within the 50 ps that the trial netlist allows, against -64.2 ps in run r2.
The one failing path is the retimed reset itself, run to the header valid
register of pipe 3 across the die with ideal clocks::

    Startpoint: core_rst_retimed_n$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: hdr3_valid$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
      ... seven buffers, 120 to 137 ps each over the wire ...
      954.57   data arrival time
      946.61   data required time
      -7.95   slack (VIOLATED)

The placed database has 15,907 cells of the top's own, 57.1% utilization of
the top's rows and no SLVT cell.

Clock tree and global routing
-----------------------------

The AXI root took 54 delay buffers. After the tree's repair the AXI half of
the handshake stood at 1,117.6 ps at SS against 950.6 ps for the core half,
167 ps late, and at 616.6 ps against 631.4 ps at FF, though the tree step had
measured 1,038.7 ps against 962.4 ps. The partition clock pins came out
-2.8 to +21.7 ps from the register mean at SS and -3.6 to +57.2 ps at FF.

After global routing, before any repair:

- setup at SS failed by up to 116.8 ps from the broadcast selection to the
  pipe write-data registers (``site_sel[1]`` to ``pipe2_wr_data[27]``). The
  path is 930 ps of logic and wire, and the tree clocks its start 139 ps
  later than its end (963.4 ps against 824.3 ps);
- hold at SS failed by up to 49.8 ps on the core-to-AXI read data
  (``s_axi_rdata``), the AXI half being later still on routed wires;
- hold at FF failed by up to 20.9 ps on about 2,400 header outputs, whose
  budget counts from a reference register that the tree clocks 71 ps later
  than the header registers.

Global routing itself left no overflow: 516,905 um of wire, at most 11.4%
of any layer's resource (M3)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1962706        192240            9.79%             0 /  0 /  0
    M3             2430192        277024           11.40%             0 /  0 /  0
    M4             2175889        190034            8.73%             0 /  0 /  0
    M5             2359053        102794            4.36%             0 /  0 /  0
    M6             2161596         53706            2.48%             0 /  0 /  0
    M7             2196144         16678            0.76%             0 /  0 /  0

The hold repair then found 3,389 endpoints within its 10 ps margin and had
not finished its first pass after 20 minutes, as in run r2, and the run was
stopped.

Decisions
---------

- The two groups that global routing takes hold from get their margin in the
  tree stage, where the repair runs on placement estimates: 60 ps extra hold
  uncertainty from ``core_clk`` to ``axi_clk``, 30 ps from ``axi_clk`` to
  ``core_clk``, and a header output budget 30 ps stricter, each removed again
  once the repair is done.
- The global routing stage repairs no hold; the rest is left to the ECO stage
  on the routed wires.
- Not changed: the tree's own skew (the handshake's core half 117 ps later
  than the register mean at SS), which causes the setup miss above and the
  header output hold. It needs the tree built from a root nearer the middle
  of the die or balanced by region, which is work for the closure pass.
