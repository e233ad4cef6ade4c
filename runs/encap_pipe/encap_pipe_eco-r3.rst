encap_pipe_eco-r3: the fill-byte ECO on the routed partition of run r11
=======================================================================

The fill-byte change was applied to a copy of the routed partition of run
encap_pipe-r11 (``make eco-partition``, 8 threads a stage, beside the top's
placement and route): the scripted stage in place of the route stage 18.9
minutes, the flow's ECO stage 17.8, final stage, GDS and views 5.7, 04:50 to
05:33 UTC on 2026-12-26. The patch (eco/fill_byte.patch) applied to the tree
of commit 77797c3 with line offsets only.

Sign-off from the patched tree (``make eco-signoff SIGNOFF="signoff run
--record" SIGNOFF_BARS=``, 4 cores, 06:16 to 07:03 UTC)::

    SIGNOFF PASS encap_pipe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its rows replace run encap_pipe_eco-r2's in runs/signoff.csv. ``lock`` is not
applicable inside the patched tree, which has no lock beside it; the checkout's
lock comparison ran first and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - encap_pipe_eco-r2
     - encap_pipe-r11
     - encap_pipe_eco-r3
   * - Cell area
     - 3,722.14 um2 (1.0149 of r10)
     - 3,657.07 um2
     - 3,711.73 um2 (1.0121 of r11, goal 1.03)
   * - Placed cells
     - 30,924
     - 30,752
     - 30,869
   * - Hold cells (scripts/hold_buffers.py)
     - 686
     - 632
     - 636
   * - Setup at SS
     - +83.5 ps
     - +103.6 ps
     - +104.2 ps (``core_rst_n`` to ``u_input.write_valid``)
   * - Hold at FF
     - +10.3 ps
     - +10.0 ps
     - +10.0 ps (``profile_write_data[153]`` to ``profile_write_data[237]``, func and shift modes)
   * - Total power
     - 24.80 mW
     - 24.72 mW
     - 24.78 mW
   * - IR drop
     - 0.37%
     - 0.49%
     - 0.49%

The IR drop of both r11 runs is 0.49% against 0.37% for r10 and eco-r2, with
the same grid and nearly the same power, still under the partition's 1.0%
share. The cause of the change was not examined.

Worst-path excerpts: ``runs/encap_pipe/encap_pipe_eco-r3-*.txt``.

Commit 45a01ee changed the ECO stage's route script, so ``make eco-partition``
ran the stage again at commit cae2752 (10:05 to 10:20 UTC on 2026-12-26, 8
threads). It met no router stop and wrote ``eco.odb`` byte for byte
(compared with ``cmp`` against a copy of the signed-off file), so the final
database, GDS and views were not rebuilt and the sign-off above stands.
