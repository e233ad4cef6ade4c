encap_pipe-r11: profile write kept through a reset
==================================================

The partition writes a profile macro one edge after the banks. The delayed
write enable in ``profile_access`` was cleared by the partition's reset, while
its index and data carry no reset, so a reset that started at the edge between
the bank and profile stages dropped a profile write that the input register had
already taken. A bank write in the same slot was kept. At the top this lost a
PROFILE write delivered in the slot just before a core reset of any length. The
enable now has no reset and follows ``write_valid``, which is reset (commit
386fb62). The bench run ``reset_writes`` fails on the earlier RTL with 96
header errors in its six profile trials and passes on this one.

The run is the whole partition flow from synthesis at 8 threads a stage,
03:36 to 04:48 UTC on 2026-12-26 (route 40.1 minutes, ECO stage 16.2), with
the views after it. The same commit also carries the top's changes, which do
not reach the partition's inputs.

``signoff run --record signoff/encap_pipe.toml -j 3`` (make signoff-partition):
**SIGNOFF PASS**, 28 passed, 05:46 to 06:29 UTC. Its rows replace run r10's in
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Synthesized cells
     - 26,141
     - 26,182
   * - Placed cells
     - 30,810
     - 30,752
   * - Hold cells (scripts/hold_buffers.py)
     - 682
     - 632
   * - Setup at SS (func)
     - +70.6 ps
     - +103.6 ps, ``core_rst_n`` to ``u_input.write_valid``
   * - Hold at FF (func and shift)
     - +5.8 ps
     - +10.0 ps, ``profile_write_data[153]`` to ``profile_write_data[237]``
   * - Cell area
     - 3,667.4 um2
     - 3,657.1 um2
   * - Power
     - 24.745 mW
     - 24.720 mW

Worst paths: encap_pipe-r11-setup-func-SS.txt, encap_pipe-r11-hold-func-FF.txt
and the shift-mode pair beside them. Picture: encap_pipe-r11-final.png.

The flow's own reports read setup +115.0 ps at SS and hold +6.7 ps at FF on
the final database (reports/final.rpt), utilization 87.4%. The sign-off's
``levels``, ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record`` were
not applicable in this run (``record`` writes the figures instead of comparing
them).

Commit 45a01ee changed the ECO stage's route script (a router stop on a cell
pin now lists the cell's nets for a new session), so the stage ran again at
commit cae2752 on the same routed database (09:44 to 09:58 UTC on
2026-12-26, 8 threads). It met no router stop and wrote ``eco.odb`` byte for
byte (compared with ``cmp`` against a copy of the signed-off file), so the
final database, GDS and views were not rebuilt and the sign-off above stands.
