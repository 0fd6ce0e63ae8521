N1 to N3: the stricter antenna deck on P2 and T5
================================================

The kit's antenna deck takes a net as protected by a diode as soon as any diffusion joins it, on whatever layer, and then holds it to a cumulative metal ratio of 20,000. A gate whose driver joins its net only above the lower metals therefore passes with all the lower area. This is the case across a partition's edge, whose abstract carries no antenna values, so the router and the sign-off command do not see it either. ``make antenna-strict`` makes a stricter copy of the kit's deck at run time in ``build/antenna/strict.drc``. In that copy a layer's area counts until a diffusion joins the net on that layer or below, and every net is held to the ratio without a diode (200 for metal, 20 for vias). The router's own check uses the same cumulative ratio of 200 from the technology LEF. The copy runs in KLayout on the merged GDS of both levels, side by side with 4 threads each, and ``scripts/antenna_report.py`` lists every marker of its report by gate input, with rules, ratio, place and instance. Any marker, an incomplete or unreadable report, a crash or a time-out (3 hours) fails. ``make antenna-strict-cases`` shows the check failing on a drawn layout with one gate that has no diffusion on its 300 um Metal1 wire (ratio 370.8) and one whose diffusion joins only on Metal3 (647.7, which the kit's deck passes), while a third gate with its diffusion on Metal1 is not listed, and on a report cut in half.

Runs
----

All three runs read the final GDS of P2 (``fmt_port``) and T5 (``squilla_fmt``, with the four partitions merged) of commit 2f6d04d, with the scripts of commit b68b335 and KLayout 0.30.8, both levels at once on a machine shared with other runs. N1 is the check itself:

::

   make antenna-strict ANTENNA_LAYOUT_fmt_port=.../fmt_port/6_final.gds ANTENNA_LAYOUT_squilla_fmt=.../squilla_fmt/6_final.gds

N2 and N3 list the nets from a ratio of 50 up, to show the margin: N2 with the stricter deck and N3 with the kit's own deck, each given a copy of the kit's ``sg13g2_tech_default.json`` in ``build/antenna/diag`` with ``Ant_b`` set to 50 (``-rd drc_json_default=...``). Their lists were read with ``scripts/antenna_report.py``, whose verdict does not apply at that threshold.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Time, peak memory
     - Gate inputs listed
     - Worst ratio, where
   * - N1
     - ``fmt_port``
     - 443 s, 2.0 GB
     - none at 200
     - (below 200, see N2)
   * - N1
     - ``squilla_fmt``
     - 1,026 s, 3.2 GB
     - none at 200
     - (below 200, see N2)
   * - N2
     - ``fmt_port``
     - 397 s, 2.0 GB
     - 775 from 50 (10 from 190)
     - 199.0, ``max_length7512`` (``sg13g2_buf_1``) at (86.0, 719.2)
   * - N2
     - ``squilla_fmt``
     - 951 s, 3.1 GB
     - 1,836 from 50 (40 from 190)
     - 199.8, ``max_length5800`` at (2487.0, 1558.4) and ``max_length6590`` at (1321.6, 1229.5), both ``sg13g2_buf_1``
   * - N3
     - ``fmt_port``
     - 400 s, 2.8 GB
     - 33 from 50
     - 194.7, ``input1739`` at (789.5, 1169.1)
   * - N3
     - ``squilla_fmt``
     - 905 s, 3.9 GB
     - 92 from 50
     - 199.8, ``max_length5800`` at (2487.0, 1558.4)

N1 gave, for each level:

::

   PASS  strict antennas of fmt_port: no violation of the 31 rules
   PASS  strict antennas of squilla_fmt: no violation of the 31 rules

The check takes about 17 minutes, set by the top, so it runs in ``make signoff`` with its cases (about 5 seconds).

Margin
------

Every net that N3 lists is also in N2 at the same ratio. These are nets with no diffusion at all: in the partition its 33 input nets up to the port buffers, and at the top 92 nets from the top's own input pins, 80 of them to port buffers and repeaters in the rows under the die's north edge, where those pins are (``max_length5800`` stands 6 um from ``scan_in[49]``). The other nets of N2 are those that the kit's deck passes, where the driver joins above the lower metals: 742 in the partition, up to 199.0, and 1,744 at the top, up to 199.8. The top's worst strict-only nets lie in the rows just above the partitions' north edge (``max_length6590``, ``load_slew5660`` at 198.9, ``rebuffer5147`` at 197.8, at y 1229 to 1279 um, the partitions' edge being at 1224.72) and among the top's control logic (``_07760_``, 199.3). The GDS names no nets, and this build holds no final netlist, so their drivers were not traced.

Both levels pile up just under the limit (the partition has 10 inputs from 190, the top 40), which is the router's antenna repair working to the same limit of 200. Neither level has any margin left below it.

The partition's inputs stay well clear at the top. Its worst one alone, ``input1739`` at 194.7, counts its Metal5 wire with no diffusion on the net. At the top the partition's pins on Metal4 join the top's driver and diode, so only the area below Metal4 counts, and the worst partition input in the top's list is ``input1699`` at 74.1 in all four copies (94.6 in the partition alone). The partition's port buffers beside its pins and the diodes that the top's flow places at the partitions' nets leave no partition input near the limit. The nets from the partitions' outputs to top gates could not be told apart from the others without a netlist. The gates inside the memories' row registers come to 77.2 in the vector memories and 83.9 in the partition's tables.

Cause and fix
-------------

There is no violation at either level, so no change to the flow is needed for this deck, and the allowance of a ratio up to 220 is not used. The check fails at the rule's own limit of 200. Two points remain for the hand-off and a later flow change:

- The top's input pins carry nets up to 199.8 that no diffusion protects, and the top's LEF, like the partition's, carries no antenna values. A chip-level route into such a pin adds to that ratio until the chip's driver joins it. A diode beside the first gate of each top input, placed before global routing as the top's flow already does for the partitions' nets, would leave the chip's router all of the limit.
- The router repairs to exactly 200. A ratio margin in the repair (``repair_antennas -ratio_margin``, in a global-route hook of both levels) would keep the nets some way below the rule if a margin is wanted. This was not tried.

Notes
-----

- In the top's report the partition's internal nets, which are alike in its four copies, are reported once, at ``u_port2``. The nets that cross its edge are reported in each copy.
- N2 and N3 lowered the listing threshold only, in copies of the kit's rule file in the build folder. The check itself reads the kit's rule file unchanged.
- The check was not run as part of a whole ``make signoff``, and not on layouts rebuilt from a clean clone.
