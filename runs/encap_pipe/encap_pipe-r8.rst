encap_pipe-r8: minimum budgets for the inter-level skew, chains by clock leaf
============================================================================

The partition was rebuilt from its floorplan at commit 4783e9f with two
changes. Its minimum input and output budgets now cover 20 ps of skew
between the top's boundary registers and a site's registers, plus 6 ps that
flat timing reads worse than the block alone (inputs -6 ps, counting the top
flop's 20 ps clock-to-output; outputs -26 ps). After the tree, each scan
chain visits its clock leaves from the latest to the earliest.

In run r7 most hold buffers sat in front of scan inputs: a chain stitched by
location hopped from a gated branch to the ungated registers, which the tree
clocked 35 ps later, and each such hop took two buffers::

    u_bank0.wdata[9]/CLK      0.1337   (gated branch, launch)
    lookup_tag[12]/CLK        0.1692   (ungated branch, capture)
    hold12724, hold11587 -> lookup_tag[12]/SI   slack 0.0083

With the chains reordered, hold repair after the tree met 568 endpoints with
1,548 buffers, against 1,014 with 1,949 in r2 and r7's layout, although about
900 port paths now carry the tighter minimum budgets. Global routing then
added 1,846 buffers for the 10 ps repair margin, on endpoints whose worst
slack was already +7.5 ps. The routed ECO stage found nothing to repair.

Whole sign-off, ``signoff run signoff/encap_pipe.toml -j 5 --record --out
build/signoff/encap_pipe-r8``::

    SIGNOFF PASS encap_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - r8
   * - Setup at SS (func)
     - +154.8 ps
     - +83.5 ps
   * - Hold at FF (func and shift)
     - +8.3 ps
     - +11.7 ps
   * - Hold buffers in the layout
     - 3,900
     - 3,394
   * - Placed cells
     - 33,925
     - 33,533
   * - Cell area
     - 3,868.2 um2
     - 3,846.1 um2
   * - Power, IR drop
     - 24.8 mW, 0.40%
     - 24.9 mW, 0.40%
   * - Port register skew
     -
     - 29.2 ps

The worst setup path at SS runs from the ``first_bank`` register into the
address of ``u_profile1`` and keeps 83.5 ps; the worst hold path at FF ends at
a header output register (encap_pipe-r8-setup-func-SS.txt and
encap_pipe-r8-hold-func-FF.txt). The timing
views show an insertion delay of 259.4 ps at SS and 158.4 ps at FF.

SRAM clocks on the routed wires (encap_pipe-r8-sram-clocks.txt): five macros
are advanced 82 to 96 ps at SS and 53 to 59 ps at FF. ``u_bank3`` keeps 81.6
ps at SS and 41.5 ps at FF, short of the planned 45 ps, after the ECO stage
moved its feed. Its inputs still meet hold at FF by 57.3 ps or more, and the
smallest hold slack at any SRAM input is 24.6 ps (``u_profile0`` write data,
advanced 58.1 ps), so the advance is not what binds hold at the macros
(encap_pipe-r8-sram-pins-FF.txt and -SS.txt).
