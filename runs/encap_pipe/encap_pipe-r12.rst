encap_pipe-r12: output buffers moved to their pins
==================================================

On run r11's layout, ``make view-hold`` read the four ``hdr_valid`` outputs
of run quinag_encap-r15 up to 13.30 ps worse through the partition's timing
view than flat timing at FF, and header outputs up to 1.32 ps better at SS.
Read on r11's final database (OpenROAD, 2026-12-26): the global placer had
put the port buffer of ``hdr_valid`` (``output891``, BUFx2) beside its
register at y = 110 um, 116.1 um from its pin on the south edge; the next
farthest output buffer lay 34.3 um from its pin. So 110 um of the
partition's wire lay between the port's driver and its pin. Flat timing at FF
(``hdr2_valid``) reads the buffer's output slew as 74.5 ps, 166.2 ps at the
top's AND gate after 48.1 ps of wire; the view puts a 117.6 ps slew at the
pin and 3.7 ps of wire to the gate, and the gate's delay drops from 32.6 to
27.9 ps: 13.3 ps in all. A view holds an output as a table of its driver
against the load at the pin, and the next level's load sees a wire behind the
pin only through its resistance, which the table can't hold. Over all 2,392
output paths at FF, those whose buffer lay within 5 um of its pin read 0.5 to
1.2 ps worse than flat, those at 15 to 35 um up to 2.0 ps; at SS the paths
read up to 1.32 ps better where the buffer lay 15 to 22 um off.

Run r12 is the first mend (flow/global_place.tcl): after global placement,
which places every other cell as in r11, each output's buffer moves to a
free site at its pin, bit i in row i modulo four along the edge, and a pin
over a macro gets the nearest free site of eight rows, farthest pin first.
Whole partition flow from global placement, 8 threads a stage, 14:59 to
15:53 UTC on 2026-12-26 (uncommitted flow edits on commit 05f4951). Global
placement, resizing and placement read the same setup and hold as r11
(+277.4 ps at SS after global placement). 514 of 597 output buffers lie
within 2 um of their pins; the rest are those whose pins stand over a record
bank (the ends of the south edge's last five lanes, ``hdr_valid``,
``hdr_tag``: up to 11.2 um) and the ``scan_out`` buffers (10 um). The route
ended with 0 markers after 8 passes.

``make view-hold`` with r12's netlist, parasitics and views in run
quinag_encap-r15's top (whose netlist and parasitics are r11-based; the
comparison times the same top through the view and flat):

.. list-table::
   :header-rows: 1

   * - Corner
     - Most worse than flat
     - Most better than flat
   * - FF
     - 4.02 ps (``scan_out[10]``, ``u_pipe2``); ``hdr_valid`` 2.53 ps
     - none (-0.41 ps)
   * - SS
     - 1.90 ps (``hdr_valid``, ``u_pipe0``)
     - 0.73 ps (``hdr3_data[508]``)

By the buffer's distance from its pin: within 2 um, FF -1.01 to -0.55 ps and
SS -0.53 to +0.16 ps; at 8 to 12 um (pins over a bank) FF down to -4.02 ps
and SS up to +0.73 ps. Not signed off: run r14 moves the pins off the banks.
