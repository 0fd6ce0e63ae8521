P8, T11 and S28 to S31: the layouts of release 2.1
==================================================

P8 (``fmt_port``) and T11 (``squilla_fmt``) are the layouts of release 2.1, built with the 125 MHz constraints from the RTL with the register gates (commit 101c1d3), the trees built for energy (0823f38), the root-gate placement and partition density of b7c23d3 and the partition's scan budgets of abf88fa. The outline, pins, partition footprint, power grid and channels are those of release 1.1. ``make`` built both levels with 8 threads in the working folder, the project's checks ran on them, and each of the four configurations was then signed off with 12 cores and ``--record``, one run at a time, the partition of each grade ahead of its top: ``fmt_port-125`` (run S28), ``fmt_port`` (S29), ``squilla_fmt-125`` (S30) and ``squilla_fmt`` (S31). Power is measured as in release 2.0, and run B2 is the breakdown of P8 and T11 (``make power-breakdown power-breakdown-125``), set beside run B1 of P7 and T10 (``runs/b1_power_breakdown.rst``).

Power
-----

.. list-table:: Targets of release 2.1, block, standard cells unless stated
   :header-rows: 1

   * - Figure
     - 2.0 (P7, T10)
     - 2.1 (P8, T11)
     - Target
   * - full load, 125 MHz, typical corner
     - 134.901 mW
     - 113.623 mW (-15.8%)
     - at most 121.4 mW
   * - memories at full load, 125 MHz
     - 111.208 mW
     - 111.208 mW
     - not higher
   * - idle, 125 MHz
     - 7.098 mW (5.3% of full load)
     - 5.540 mW (4.9%)
     - not higher, at most 15%
   * - idle, 115 MHz
     - 6.533 mW (5.3%)
     - 5.099 mW (4.9%)
     - not higher, at most 15%
   * - full load, 115 MHz
     - 124.135 mW
     - 104.553 mW (-15.8%)
     - reported

The figures are those of ``make idle-power-125`` and ``make idle-power`` on the final netlists with their diodes, typical extraction and the workload run's own window, which plays 8b/10b. Per partition, standard cells draw 25.95 mW at 125 MHz (30.48 mW on P7) and the top 9.86 mW (12.98 mW).

B1 sized each item before the first layout. It counted 6,821 flops clocked in every cycle whose outputs changed in fewer than 1% of the window's cycles, 36.6 mW at their clock pins, and 27.0 mW in the clock network. The plan's register gates (the partition's request, answer, staging and read registers and the top's cfg stages) covered 1,324 of them, about 7.1 mW. The rest of the 21.3 mW came from the encoder's 128b/130b registers, which hold their reset values in 8b/10b (372 flops per partition, 2.0 mW at their pins), and from the trees. The trial layouts gave each item in turn at 125 MHz, on the block's standard cells:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Standard cells, block
     - Kept
   * - P7, T10
     - release 2.0
     - 134.90 mW
     -
   * - leaves at 140 ps
     - ``-max_slew 0.14`` alone
     - 133.30 mW
     - yes
   * - first gates
     - the register gates without the encoder's, leaves at 140 ps
     - 126.36 mW
     - yes
   * - clusters
     - leaves of up to 32 sinks over 100 um
     - 123.19 mW
     - yes
   * - sizing down
     - ``repair_timing -recover_power 100`` after the tree, ahead of setup repair, at both levels
     - 123.50 mW (partition -0.01 mW, top +0.36 mW)
     - no
   * - encoder gates
     - the encoder's block and gearbox gate and a scrambler gate
     - 110.97 mW
     - scrambler gate withdrawn
   * - P8, T11
     - block and gearbox gate alone, partition placed at 0.53
     - 113.62 mW
     - yes

Sizing down gave nothing: placement and repair left few cells sized up off the critical paths, and at the top the recovery's removed buffers came back as repair buffers. The scrambler's gate was withdrawn because the placer packed each lane's 128b/130b scrambler cone with its registers, and the repairs that followed took one 50 um window to 89.2% (limit 80%). With the block gate alone one window still read 80.6% at a placement density of 0.56, and 76.2% at 0.53. Combinational logic was left as it was: B1 gives it 18.4 mW of the 134.9, spread over the encoders (8.5 mW), deskew selection (6.2 mW) and the lane controls, all of which switch with the data in 8b/10b.

The groups of each level at both grades, B1 on P7 and T10 against B2 on P8 and T11:

.. list-table:: block (the top with its four partitions), mW
   :header-rows: 1

   * - Group
     - 125 MHz, B1
     - 125 MHz, B2
     - Change
     - 115 MHz, B1
     - 115 MHz, B2
     - Change
   * - clock roots and entry cells
     - 0.049
     - 0.064
     - +0.015
     - 0.045
     - 0.059
     - +0.014
   * - RTL clock gates
     - 0.157
     - 0.252
     - +0.095
     - 0.145
     - 0.232
     - +0.087
   * - clock tree buffers and inverters
     - 10.514
     - 8.324
     - -2.190
     - 9.675
     - 7.660
     - -2.015
   * - clock nets
     - 16.298
     - 12.164
     - -4.135
     - 14.999
     - 11.194
     - -3.805
   * - clock network
     - 27.018
     - 20.804
     - -6.214
     - 24.864
     - 19.144
     - -5.719
   * - flop clock pins
     - 66.870
     - 51.794
     - -15.076
     - 61.536
     - 47.662
     - -13.874
   * - register data
     - 22.630
     - 22.835
     - +0.204
     - 20.821
     - 21.009
     - +0.188
   * - combinational logic
     - 18.382
     - 18.191
     - -0.192
     - 16.914
     - 16.738
     - -0.176
   * - standard cells
     - 134.901
     - 113.623
     - -21.278
     - 124.135
     - 104.553
     - -19.582
   * - memories
     - 111.208
     - 111.208
     - +0.000
     - 102.329
     - 102.329
     - +0.000
   * - total
     - 246.109
     - 224.831
     - -21.278
     - 226.463
     - 206.882
     - -19.582

.. list-table:: top without its partitions, mW
   :header-rows: 1

   * - Group
     - 125 MHz, B1
     - 125 MHz, B2
     - Change
     - 115 MHz, B1
     - 115 MHz, B2
     - Change
   * - clock roots and entry cells
     - 0.019
     - 0.034
     - +0.015
     - 0.017
     - 0.031
     - +0.014
   * - RTL clock gates
     - 0.000
     - 0.016
     - +0.016
     - 0.000
     - 0.014
     - +0.014
   * - clock tree buffers and inverters
     - 1.312
     - 1.520
     - +0.208
     - 1.207
     - 1.399
     - +0.191
   * - clock nets
     - 2.546
     - 1.694
     - -0.851
     - 2.343
     - 1.559
     - -0.784
   * - clock network
     - 3.876
     - 3.264
     - -0.612
     - 3.568
     - 3.004
     - -0.564
   * - flop clock pins
     - 6.724
     - 4.243
     - -2.481
     - 6.189
     - 3.906
     - -2.283
   * - register data
     - 1.374
     - 1.369
     - -0.005
     - 1.264
     - 1.259
     - -0.004
   * - combinational logic
     - 1.007
     - 0.979
     - -0.028
     - 0.927
     - 0.901
     - -0.025
   * - standard cells
     - 12.981
     - 9.855
     - -3.126
     - 11.947
     - 9.070
     - -2.877
   * - memories
     - 33.918
     - 33.918
     - +0.000
     - 31.207
     - 31.207
     - +0.000
   * - total
     - 46.900
     - 43.774
     - -3.126
     - 43.154
     - 40.278
     - -2.877

.. list-table:: one partition, ``u_port0``, mW
   :header-rows: 1

   * - Group
     - 125 MHz, B1
     - 125 MHz, B2
     - Change
     - 115 MHz, B1
     - 115 MHz, B2
     - Change
   * - clock roots and entry cells
     - 0.007
     - 0.007
     - +0.000
     - 0.007
     - 0.007
     - +0.000
   * - RTL clock gates
     - 0.039
     - 0.059
     - +0.020
     - 0.036
     - 0.054
     - +0.018
   * - clock tree buffers and inverters
     - 2.300
     - 1.700
     - -0.599
     - 2.117
     - 1.565
     - -0.552
   * - clock nets
     - 3.437
     - 2.617
     - -0.820
     - 3.164
     - 2.409
     - -0.755
   * - clock network
     - 5.784
     - 4.384
     - -1.400
     - 5.324
     - 4.035
     - -1.289
   * - flop clock pins
     - 15.031
     - 11.883
     - -3.148
     - 13.837
     - 10.939
     - -2.898
   * - register data
     - 5.323
     - 5.379
     - +0.056
     - 4.897
     - 4.949
     - +0.051
   * - combinational logic
     - 4.346
     - 4.302
     - -0.044
     - 3.999
     - 3.958
     - -0.040
   * - standard cells
     - 30.484
     - 25.948
     - -4.536
     - 28.057
     - 23.881
     - -4.176
   * - memories
     - 19.329
     - 19.329
     - +0.000
     - 17.793
     - 17.793
     - +0.000
   * - total
     - 49.813
     - 45.277
     - -4.536
     - 45.850
     - 41.675
     - -4.176

Flop clock pins fell by 15.1 mW at 125 MHz, and the clock network by 6.2 mW, of which 4.1 mW is the clock nets' switching and 2.2 mW the tree cells. The register gates sit on the clock nets at their registers, so about 2,700 flops fewer clock in every cycle (12,331 to 9,599 by the breakdown's count), and the tree drives fewer and larger clusters: the partition's ``port_clk`` tree has 441 cells (365 leaves) and 54.4 mm of wire, and its ``core_clk`` tree 220 cells and 23.1 mm. Register data and combinational logic moved by under 0.3 mW. The cfg stages' gates hang on the ungated ``core_clk`` and count as root cells, which is why that group grew by 0.015 mW. By unit at 125 MHz, the encoders fell by 8.03 mW, the clock trees by 6.33 mW, the partitions' ``port_cfg`` by 3.08 mW, the cfg stages by 1.71 mW, the port controls by 0.95 mW and the contexts by 0.71 mW.

At the kit's 1.32 V corner (``POWER_CORNER=fast``, the same extraction) B2 reads the figures given in *Squilla-FMT integration*, section "Supply".

Clock trees
-----------

The leaves now aim at 140 ps at the register pins rather than the libraries' 84 ps. A flop's clock-pin energy is flat over that range in the typical Liberty, and sign-off's limit on clock slew at the typical corner is 150 ps. ``make clock-reports`` on P8 and T11, in ns at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - P7, T10
     - P8, T11
     - Limit
   * - top ``core_clk`` skew, memories included
     - 0.372
     - 0.305
     - 0.6
   * - top ``core_clk`` insertion
     - 1.879
     - 2.036
     - 3.0
   * - ``cfg_clk`` insertion
     - 2.270
     - 2.412
     - 3.0
   * - ``core_clk`` skew across top and partitions
     - 0.245
     - 0.251
     - 0.8
   * - partition ``port_clk`` skew, insertion
     - 0.265, 1.184
     - 0.277, 1.379
     - 0.6, 5.1
   * - partition ``core_clk`` skew
     - 0.056
     - 0.071
     - 0.6

The vector memories' clock pins are still built 0.2 ns ahead of the tree, and the memory read keeps +0.591 ns at 125 MHz (+0.562 ns on T10).

Path classes at both grades
---------------------------

``make final-classes-125`` and ``make final-classes-115`` on the final layouts with the flow's extraction: the worst setup path of each class at the slow corner and the worst hold path of the same class at the fast corner, in ns. Hold does not depend on the period. The margin given up is the change of the 125 MHz setup slack against P7 and T10.

.. list-table:: ``fmt_port``, P8 against P7
   :header-rows: 1

   * - Class
     - Setup at 125 MHz
     - Setup at 115 MHz
     - Hold
     - Change at 125 MHz, worst path
   * - ``core_clk`` band, register to register
     - +3.774
     - +4.448
     - +0.155
     - -0.137, a FIFO pointer synchronizer into the band gate's hold count
   * - ``port_clk``, register to register, and the scrambler's ``lfsr23`` loop
     - +1.402
     - +2.076
     - +0.150 (+0.160 in the loop)
     - +0.042, the scrambler loop
   * - into the symbol tables
     - +5.315
     - +5.989
     - +0.087
     - -0.801, the table write data, now launched from its gate's clock
   * - out of the symbol tables
     - +1.646
     - +2.320
     - +1.782
     - -0.020, a table read into the unit entry
   * - running-disparity loop
     - +4.244
     - +4.918
     - +0.264
     - -0.263, the disparity loop
   * - link and configuration inputs
     - +2.148
     - +2.822
     - +0.088
     - -0.166, ``cfg_addr`` into the answer's error flag
   * - link and configuration outputs
     - +2.715
     - +3.389
     - +0.087
     - +0.068, ``link_up``
   * - serializer outputs
     - +1.273
     - +1.947
     - +0.645
     - -0.392, an output register, with the port tree's insertion grown from 1.184 to 1.379 ns
   * - ``core_clk`` to ``port_clk`` and back (bounded crossings)
     - +2.518, +6.818
     - +3.213, +7.513
     - not timed for hold (bound of one period)
     - -0.629, +0.927, the request address into the read data, now behind its gate
   * - scan inputs, scan outputs
     - +0.293, +1.113
     - +0.988, +1.787
     - +0.068, +0.098
     - -1.363, -0.677, the scan budgets from T10, 1.9 and 1.2 ns tighter than the stream's
   * - recovery (``rst_n`` from the pin), removal
     - +1.587
     - +1.587
     - +0.221
     - +0.271, ``rst_n`` into the port reset synchronizer

.. list-table:: ``squilla_fmt``, T11 against T10
   :header-rows: 1

   * - Class
     - Setup at 125 MHz
     - Setup at 115 MHz
     - Hold
     - Change at 125 MHz, worst path
   * - ``core_clk``, top register to register
     - +1.063
     - +1.737
     - +0.143
     - -0.093, a cfg stage's acknowledge into the bridge's read data
   * - ``cfg_clk``, register to register
     - +2.781
     - +4.129
     - +0.159
     - +1.540, the AXI4-Lite read registers
   * - ``cfg_clk`` to ``core_clk``, ``core_clk`` to ``cfg_clk``
     - +1.150, +2.441
     - +1.824, +3.094
     - +0.273, +0.134
     - -0.128, -0.076, the loop end into a context's loop counter, now behind its gate
   * - vector memories to the capture registers
     - +0.591
     - +1.265
     - +2.117
     - +0.029, a memory read into its capture register
   * - into the vector memories
     - +1.379
     - +2.053
     - +0.142
     - -0.698, the loader's memory enable
   * - top registers to the partitions, partitions to top registers
     - +5.006, +5.205
     - +5.680, +5.879
     - +0.231, +0.184
     - -0.106, -0.697, a cfg stage's address and ``link_credit`` into a context
   * - AXI4-Lite inputs, outputs
     - +5.021, +5.269
     - +6.369, +6.617
     - +0.084, +0.127
     - +0.460, +0.245
   * - vector stream inputs, outputs
     - +1.663, +1.621
     - +2.337, +2.295
     - +0.121, +0.183
     - -0.047, +0.470
   * - serializer outputs
     - +1.614
     - +2.288
     - +0.691
     - -0.388, the partitions' port trees
   * - scan inputs, scan outputs
     - +1.844, +0.588
     - +2.518, +1.262
     - +0.089, +0.246
     - +0.144, +0.240, ``scan_out[28]`` from ``u_port1/scan_out[4]``
   * - recovery, removal
     - +2.018
     - +2.692
     - +0.269
     - -0.711, the command reset into a cfg stage's read data, now behind its gate

Every class keeps positive setup and hold at both grades. The worst setup of the partition is now its scan inputs (+0.293 ns at 125 MHz), which the budgets from T10 were meant to tighten, and the top's worst path is still a partition's chain end to a top scan output, now ``u_port1/scan_out[4]`` to ``scan_out[28]`` with +0.588 ns, against +0.348 ns on T10 (``scan_out[47]``).

``make partition-budgets`` on T11 reads the top's scan arrivals at the partition pins as up to 6.104 ns after the mean arrival of the chain's root (``u_port1``) and required up to 5.238 ns before the next edge, above the 5.8 and 5.1 ns budgets taken from T10, where the same measure read 5.728 and 5.072 ns (``u_port2`` and ``u_port1``). The arrivals follow the top's scan wiring to each partition, which is placed and routed anew with each layout and, with its slack to spare, is not shortened by repair. The paths themselves pass whole in the top's own timing (+1.844 and +0.588 ns) and in flat timing. The link budgets keep their room (arrivals 1.41 ns against 3.9 ns, outputs 1.31 ns against 3.9 ns), the serializers 0.19 ns of the partition pin to the block pin, and ``rst_n`` 2.22 ns against 3.0 ns.

Flat timing with both levels' netlists and sign-off's extraction (``make flat-timing flat-timing-125``): setup +0.579 ns at 125 MHz and +1.253 ns at 115 MHz, hold +0.084 ns in ``func`` and +0.083 ns in ``shift``, recovery +2.124 and +2.798 ns and removal +0.219 ns, and none of the 288 paths from scan inputs and to scan outputs joins two root clocks. On P7 and T10 these read +0.567, +1.241, +0.077, +0.073, +2.812, +3.486 and +0.235 ns.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Flow slack placed, final (ns at 8.000 ns)
     - Utilization
     - Densest 50 um window
     - Cells
   * - ``fmt_port``, P8
     - +0.38, +0.28
     - 52.25% (402,995 um2 of cells and 201,957 um2 of tables in 1,157,907 um2)
     - 76.2% (limit 80%)
     - 19,330 synthesized (3,299 flops), 24,669 placed
   * - ``squilla_fmt``, T11
     - +0.33, +0.59
     - 52.85% (253,992 um2 of cells and 600,410 um2 of memories outside the partitions)
     - 61.2% (limit 66%)
     - 6,141 synthesized (1,916 flops), 18,438 placed

Utilization stayed within 52% plus or minus two points at both levels, so the outline of release 1.1 is kept. Both levels ended global routing with no overflow and detailed routing with no violation. ``make spares``, ``make scan-shift`` (72 chains), ``make reset-x`` and ``make reset-x-125``, and the equivalence proof of both levels passed on P8 and T11, and the final DEFs are recorded in ``runs/layouts.sha256``. The pictures are ``runs/fmt_port_final.png`` and ``runs/squilla_fmt_final.png``.

Sign-off at both grades
-----------------------

::

   SIGNOFF PASS fmt_port-125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fmt_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN squilla_fmt-125 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN squilla_fmt (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The runs took about 610, 660, 1,020 and 1,130 s, the last two beside the project's checks. ``--record`` wrote their figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fmt_port-125`` (S28)
     - ``fmt_port`` (S29)
     - ``squilla_fmt-125`` (S30)
     - ``squilla_fmt`` (S31)
   * - verdict
     - PASS
     - PASS
     - OPEN, mutants
     - OPEN, mutants
   * - setup, slow
     - +0.297 ns, ``scan_in[12]`` into a FIFO entry's scan input (+1.330 ns on P7, recovery)
     - +0.992 ns, the same
     - +0.579 ns, a memory read into its capture register (+0.354 ns on T10, a scan output)
     - +1.253 ns, the same (+1.028 ns)
   * - output setup, slow
     - +1.164 ns, ``scan_out[2]``
     - +1.838 ns
     - +0.614 ns, ``scan_out[28]`` from ``u_port1/scan_out[4]``
     - +1.288 ns
   * - hold, fast
     - +0.063 ns, ``scan_in[13]`` into a FIFO entry's scan input (+0.079 ns)
     - +0.063 ns
     - +0.083 ns, ``scan_in[64]`` to ``u_port3/scan_in[8]`` (+0.074 ns)
     - +0.083 ns
   * - recovery, removal
     - +1.595 ns, +0.219 ns
     - +1.595 ns, +0.219 ns
     - +2.123 ns, +0.267 ns
     - +2.797 ns, +0.267 ns
   * - power over the workload window
     - 45.45 mW (49.98)
     - 41.82 mW (45.99)
     - 226.04 mW (247.24)
     - 207.99 mW (227.49)
   * - static IR drop
     - 0.228% (2.74 mV)
     - 0.210% (2.52 mV)
     - 0.092% (1.10 mV)
     - 0.084% (1.01 mV)
   * - lane rate, restart edges
     - 5.0000 Gb/s, 9
     - 4.6003 Gb/s, 9
     - 5.0000 Gb/s, 9
     - 4.6003 Gb/s, 9
   * - mutants, coverage
     - 26 of 30, 17 of 20; 100% and 100%
     - the same
     - 25 of 30, 17 of 20; 99.7% and 99.5%
     - the same

The partition's setup and hold now end at its scan inputs, whose budget the T10 arrivals set. Sign-off's power fell by 21.2 mW per block at 125 MHz and 19.5 mW at 115 MHz, as the idle-power measure's standard cells did (21.3 and 19.6 mW), and the memories' share did not move. The IR drop moved within 0.01 points.

Not run
-------

The whole ``make signoff`` was not run on these layouts in this record: the sign-off command, the project's checks (scan shift, four-state reset at both grades, the equivalence proof, clock reports, outlines, spares, flat timing and idle power at both grades, the breakdown at both grades and corners, the hand-off views and their read-back, the partition budgets and the pictures) were each run once on the same build. The strict antenna deck, the failing cases of each check and the underrun faults were not run here. The breakdown at 1.32 V uses the kit's fast Liberty at -40 C with the typical extraction, so its leakage is not a hot figure. The glitch power of the gates' enables is not in any figure, since the activity comes from runs without cell delays.
