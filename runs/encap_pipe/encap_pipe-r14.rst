encap_pipe-r14: output buffers at their pins, no output pin over a macro
========================================================================

Run r14 keeps run r12's buffer move and run r13's south edge, and leads the
north edge with the scan pins (commit c62c73f). After global placement each
output's port buffer moves to a free site at its pin, bit i in row i modulo
the rows that the edge's pins need (flow/global_place.tcl,
flow/port_sites.tcl). The south edge holds its 593 pins every 3 M5 tracks
from x = 2.460 to 87.708 um, the run of core row west of the south-east
record bank; the north edge holds its 309 pins every 7 M5 tracks from
x = 3.516 to 107.004 um, ``scan_en``, ``scan_in`` and ``scan_out`` first in
the west (flow/encap_pipe/pins.tcl). The views set the early delays 0.7 ps
short (flow/views.tcl).

The run was first made at 8 threads a stage from 16:21 to 17:42 UTC on
2026-12-26 (with the views written again at 17:50 after the guard moved from
0.5 to 0.7 ps). The machine was replaced before its sign-off ended, and the
build folder with it, so the whole partition flow ran again from synthesis at
commit 35d005f, whose flow inputs equal c62c73f's, at 8 threads a stage:
18:59 to 20:16 UTC on 2026-12-26 (route 40.5 minutes). Every stage figure
below equals the first run's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - Global placement
     - +272.9 ps
     - -19.7 ps
   * - Resizing
     - +277.3 ps
     - -16.3 ps
   * - Clock tree
     - +99.0 ps
     - +8.5 ps
   * - Global route
     - +88.0 ps
     - +5.5 ps
   * - Final (reports/final.rpt)
     - +111.0 ps
     - +6.4 ps

The route ended with 0 markers after 9 passes. The final database holds
30,796 cells at 87.4% utilization of the rows left between the macros. All
597 output buffers lie within 2.33 um of their pins (centre to pin centre,
read on final.odb with OpenROAD; run r11: up to 116.1 um).

``make view-hold`` with r14's netlist, parasitics and views in run
quinag_encap-r15's top (17:56 UTC on 2026-12-26, first run's views with the
0.7 ps guard): VIEW HOLD PASS at both corners. Every output path reads worse
than flat timing, none better: at FF 0.68 to 1.86 ps (``scan_out[11]`` of
``u_pipe2`` the most), at SS 0.08 to 1.27 ps. With the 0.5 ps guard the same
comparison read 37 SS paths up to 0.11 ps better (``hdr3_data[316]``). Inputs
read up to 49.6 ps worse at FF and 79.8 ps at SS (``u_pipe3/wr_data[78]``),
none better. Top r15 was laid out on r11's views, so the check still has to
run on a top laid out on these.

``signoff run --record signoff/encap_pipe.toml -j 4`` (``make
signoff-partition`` inside ``make -j4 signoff SIGNOFF="signoff run --record"
SIGNOFF_BARS=``): **SIGNOFF PASS**, 28 passed, 20:16 to 20:45 UTC. Its rows
replace run r11's in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r14
   * - Placed cells
     - 30,752
     - 30,796
   * - Hold cells (scripts/hold_buffers.py)
     - 632
     - 644
   * - Setup at SS (func)
     - +103.6 ps
     - +113.4 ps, ``core_rst_n`` to ``u_input.write_valid``
   * - Hold at FF (func and shift)
     - +10.0 ps
     - +4.8 ps, ``ptr_tag[5]`` to ``lookup_tag[5]``
   * - Cell area
     - 3,657.1 um2
     - 3,662.6 um2
   * - Power
     - 24.720 mW
     - 24.754 mW
   * - IR drop
     - 0.49%
     - 0.37%
   * - Port register skew at SS, TT, FF (func)
     - 17.9, 15.3, 13.3 ps
     - 27.5, 24.7, 22.8 ps (``hdr_data[33]``)

Worst paths: encap_pipe-r14-setup-func-SS.txt, encap_pipe-r14-hold-func-FF.txt
and the shift-mode pair beside them. The port register skew grew against r11, a
cause not examined; it stays within the 50 ps limit. The sign-off's ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` were not
applicable in this run (``record`` writes the figures instead of comparing
them).

The machine was replaced once more, and the partition flow ran again from
synthesis at commit de2697d at 8 threads a stage, 22:09 to 23:18 UTC on
2026-12-26, inside ``make -j4 signoff SIGNOFF="signoff run --record"
SIGNOFF_BARS=``: global route +88.0 ps and +5.5 ps, final +111.0 ps and
+6.4 ps, as above. Its ``make signoff-partition`` with ``--record`` (23:18 to
23:51 UTC) passed 28 checks and wrote runs/signoff.csv rows equal to these.

Picture: encap_pipe-r14-final.png.
