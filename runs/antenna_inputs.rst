N4 to N6: antenna diodes at the top's input pins
================================================

On the 1.0 layouts the top's input nets reached a ratio of 199.8 of the limit of 200 under the stricter antenna deck with no diffusion on them (run N2 on T5), and a chip-level route into such a pin adds to that ratio until the chip's driver joins the net. The top's flow now places an ``sg13g2_antennanp`` (2.0154 um2 of diffusion) in the row next to each of its 221 input pins before global routing, clocks, resets and scan included (``flow/squilla_fmt/input_antennas.tcl``, commit 5e9f85c). The router joins each diode to its pin's net.

Runs
----

All three runs are the stricter deck of ``make antenna-strict`` (``build/antenna/strict.drc``, KLayout 0.30.8, 4 threads each) with the listing threshold lowered to 50, as in N2: a copy of the kit's ``sg13g2_tech_default.json`` with ``Ant_b`` set to 50, given by ``-rd drc_json_default=...``. Their reports were read with ``scripts/antenna_report.py``, whose verdict does not apply at that threshold, and each listed gate was traced to its net through the layout's DEF, to pick out the gates on the nets of the top's input pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Time, peak memory
     - Gates listed from 50
     - Input nets listed from 50, from 190, over 200
     - Worst input net
   * - N6
     - T8 flow without the input diodes (``flow/squilla_fmt/pre_global_route.tcl`` of commit d0dacf3 without its line that sources ``input_antennas.tcl``, in a scratch checkout, from T8's database after the tree)
     - 1,152 s, 3.2 GB
     - 1,620, worst 199.7
     - 88, 9, 0
     - 195.8, ``vec_tdata[4]`` at ``input1251`` (``sg13g2_buf_1``)
   * - N4
     - T8, with the input diodes
     - 1,142 s, 3.2 GB
     - 1,643, worst 199.2
     - 43, 0, 0
     - 188.9, ``scan_in[51]`` at ``hold7801`` (``sg13g2_dlygate4sd3_1``)
   * - N5
     - T8's merged GDS with the 221 input diodes deleted (``scripts/gds_without_cells.py``), on the same wires
     - 1,146 s, 3.2 GB
     - 1,759, worst 5,193.9
     - 159, 109, 107
     - 5,193.9, ``scan_in[50]`` at ``hold7803``

In N4 the input nets that are still listed are measured on the wire between their gates and the point where the diode's branch joins, which the stricter deck counts until the diffusion is reached on that layer or below. The pins are on Metal4, and the chip's route joins the net there, beside the diode.

N5 shows what the diodes carry. With a diode at the pin the router's antenna repair sees each input net as protected and leaves its long runs as they are, so the top's router placed 1 repair diode on T8 against 66 on N6 (56 on T7). The longest are the chain inputs that run about 390 um from the north pins to the partitions' edge (``scan_in[50]`` from its pin at x = 2,218.56 um to ``hold7803`` at y = 1,372.9 um), which read over 5,000 without the diode. The input diodes are therefore part of the layout's antenna protection and must not be removed, and the T8 ratios without them mean nothing on their own.

What the diode allows at the chip
---------------------------------

Under the kit's rules a net that carries a diode of more than 0.16 um2 (Ant.g) is held to a cumulative metal ratio of 20,000 (Ant.e) and a cumulative via ratio of 500 (Ant.f), in place of 200 (Ant.b) and 20 (Ant.d). The smallest gate area on a top input net is 0.1092 um2 (the chain inputs' first buffers), so a chip-level route into any input pin may carry up to about 2,180 um2 of metal and 54 um2 of via cuts with the block's own part counted. ``port_clk<k>`` runs straight into partition k, whose first gate has 0.5785 um2, and the four unread inputs reach no gate.

Notes
-----

- N5 deletes cells from a merged GDS and leaves their wires, so it is a measure of the diodes' share and not a layout that the flow would make.
- N6 was built in a scratch checkout, and its layout is not kept or listed as a run of the committed flow. Its listing threshold and report are those of N4.
- ``make outlines`` counts antenna cells with the standard cells, so the 221 input diodes of 5.44 um2 add 1,203 um2, 0.07 points, to the top's utilization.
