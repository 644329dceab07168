Eleventh pass: the top's tree and port budgets on its global routes
===================================================================

This pass read why trial 4 of the tenth pass lost setup in its global-route stage, tried four changes to
the top's tree and one to the global-route stage in scratch folders, and took one set of them into the
flow. Every build in this record ran the top alone, at 14 threads, on copies of the release run's
partition folders (commit 5aab602, whose views equal the committed ones byte for byte), on this pass's
machine. None of it is a release run; the release run of this pass has its own record
(``runs/release-1.0.rst``).

The top repeats on this machine
-------------------------------

The flow of 9599fcc was run again on the release run's partitions from the top's synthesis to its tree
stage and compared with the release run's own files:

.. list-table::
   :header-rows: 1

   * - stage
     - against the release run
   * - synthesis (``1_synth.v``)
     - equal byte for byte
   * - floorplan and grid (``2_floorplan.odb``)
     - equal byte for byte
   * - placement (``3_place.odb``, ``3_place.v``)
     - equal byte for byte; ``timing 3_place: WNS -6.5 ps, TNS -6.9 ps`` in both
   * - tree (``4_cts.odb``)
     - the log (without its times) and the cell counts are equal, ``timing 4_cts: WNS 4.3 ps`` in both;
       the database differs in one stretch of bytes, which was not read further

So on one machine the top's stages repeat, and the difference between the release run's top and the
ninth pass's record (+4.3 against +4.1 ps after the tree) comes from the machine the ninth pass ran on.
The committed views of the top are therefore written from a build on the release machine, of the flow
being released, before the release run.

Why trial 4 lost setup at global route
--------------------------------------

Trial 4's global-route stage reached +25.4 ps after its first setup repair and read -129.0 ps after the
hold repair, legalizing and rerouting that followed. Its worst path ran from a ``u_tree.g_slice[2]``
register, launched 377 ps after the context total that captures it::

    6   35.17   42.10  101.64  545.71 ^ clkbuf_1_0_0__17643_/Y (BUFx12f_ASAP7_75t_L)
    7   62.71   27.56   80.50  626.21 ^ wire7435/Y (BUFx16f_ASAP7_75t_SL)
    1    0.81   24.56  171.44  797.65 ^ tree_outlier_16_clkbuf/Y (BUFx8_ASAP7_75t_L)
                 24.56    0.10  797.76 ^ u_tree.g_slice[2].g_context[2].entry[22]_reg/CLK (SDFHx1_ASAP7_75t_SL)
    ...
                               1420.13 ^ context_total[85]_reg/CLK (SDFHx1_ASAP7_75t_L)
                               -128.97   slack (VIOLATED)

The four ``report_q`` banks of ``u_tree`` capture each slice's totals beside that slice's pins, so the
bank of ``u_slice2`` lies along the 11 um channel above it, from x = 3.6 to 145 um, on one gated clock
(``_17643_``). The grouping rule of trial 3 gave six of that leaf's groups copies of the leaf buffer at
their centres, driven, like the leaf itself, from the leaf's input net: ``wire7435`` at (147.1, 68.85)
um drove the leaf and the six copies across 143 um of the channel. That net read 40.6 fF on the first
global routes and 62.7 fF after the reroute, and its far loads took 171 to 175 ps.

Trials of the tree and of the global-route stage
------------------------------------------------

Each trial ran from the same placement (the flow of 9599fcc with trial 4's repeaters on the two untimed
nets, which split both ``arriving[18]`` nets as in trial 4). The register spread is that of every
register's clock arrival after the tree stage's balancing, on the placement estimate.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree stage
     - global-route stage
   * - 5
     - trial 4, and repeaters every 50 um on the top's clock nets (``repair_clock_nets -max_wire_length
       50``) after the tree is built and again after its copies and moves
     - 51 repeaters on 23 nets, then 9 on 9; spread 179.5 ps at SS (163.5 before balancing; the release
       run's tree 106.3); +6.2 ps, 2,380 hold buffers
     - the same command in the balancing step of the global-route stage stopped the stage (signal 8 in
       ``dpl::Opendp::pointOffMacro``, called from the resizer's legalizing of a new buffer), and was
       left out. First routes -180.7 ps, after the first repairs -114.4 ps, with the ports' reference
       register 256 ps late (below); with the ports budgeted again on the routes -55.3 ps, then
       -175.9 ps after the hold repair and reroute. Stopped.
   * - 6
     - trial 5, and pad buffers on each partition's clock pin until its registers are within half a pad
       of the latest partition's at FF (tree stage only)
     - pads: ``u_slice0`` 0, ``u_slice1`` 0, ``u_slice2`` 3, ``u_slice3`` 2, ``u_filter`` 1; partitions'
       registers at 306.3, 306.4, 313.0, 299.1 and 307.7 ps at FF; the top's registers padded by two
       buffers to 299.8 ps (table below)
     - not run
   * - 7
     - trial 4, and the tree builder's buffers every 50 um (``-distance_between_buffers 50``), ports
       budgeted again on the routes
     - spread 147.6 ps at SS; +14.8 ps, 2,256 hold buffers
     - first routes -241.3 ps, budgeted again -206.3 ps, the ``u_slice2`` bank's leaf at 128.3 ps behind
       ``wire7435``. Stopped.
   * - 8
     - trial 4, ports budgeted again on the routes
     - trial 4's tree database: +4.1 ps, 2,383 hold buffers, 43 sinks moved in 27 groups
     - first routes -73.8 ps, budgeted again -71.0 ps, -38.6 ps after the first repairs (trial 4:
       -129.0 ps), +25.2 ps after the second setup repair, and -5.8 ps (TNS -10.4 ps) at the stage's
       end, with 133 + 25 hold buffers and 27 + 1 at single loads. Taken on (below).
   * - 9
     - the flow of 9599fcc (lone outlying sinks only), with trial 4's repeaters and the ports budgeted
       again on the routes
     - +4.1 ps, 2,401 hold buffers
     - first routes -505.3 ps, budgeted again -464.5 ps: the lone-sink copy ``tree_outlier_14_clkbuf``
       at the west end of the same channel took 369.5 ps behind an 80.1 fF net. Stopped.

Repeaters on the clock nets (trials 5 and 7) did not shorten the ``u_slice2`` bank's branch on the
routes, and they widened the registers' spread by 40 to 70 ps at SS, since the tree builder balanced the
branches before they were added (trial 5) or without them (trial 7). The lone-sink rule of the flow
(trial 9) put the same long net on the same channel, with one far copy on it.

The ports' reference register on the routes
-------------------------------------------

The constraints budget the ports at the register nearest the mean clock arrival of all registers, chosen
when they are read; the global-route stage read them on the tree stage's placement estimate. In trial 5
the chosen register, ``u_merge.g_lane[0].u_lane.arriving[164]_reg``, sat behind the repeaters of the
``u_slice2`` bank's branch and arrived 173 ps after the port registers' mean (503.4 ps) on the first
routes::

                 37.26    6.82  676.71 ^ u_merge.g_lane[0].u_lane.arriving[164]_reg/CLK (SDFHx1_ASAP7_75t_L)
                        400.00 1076.71 v input external delay
     1    2.53   19.41    5.34 1082.05 v rsp1_ready (in)
    ...
                               -180.68   slack (VIOLATED)

Every lane input was then 173 ps (256 ps after the first repairs) shorter than sign-off would time it,
and the repairs spent themselves on those paths. The global-route stage now reads the constraints again
once the first routes are in and the port registers are balanced (``flow/tru.tcl``), and reports the
result as ``5_1_budgeted``. In trial 5 that took the stage from -180.7 to -55.3 ps at once. Sign-off
reads the constraints on its own parasitics.

The top's registers beside each partition
-----------------------------------------

``scripts/neighbour_clocks.tcl`` reads, for each partition, the top registers that capture its outputs
and those that launch into its inputs (through combinational cells only), and compares their clock
arrival with the partition's own registers (clock pin plus the mean latency of its views). On the
release run's tree database (the flow of 5aab602), at FF, where the budgets' hold is judged:

.. list-table::
   :header-rows: 1

   * - partition
     - its registers
     - capturing top registers: mean (earliest to latest)
     - launching top registers: mean (earliest to latest)
   * - ``u_slice0``
     - 306.4 ps
     - 295.1 (283.7 to 314.3)
     - 291.4 (288.9 to 295.2)
   * - ``u_slice1``
     - 306.9 ps
     - 289.7 (285.0 to 319.7)
     - 290.6 (288.7 to 295.2)
   * - ``u_slice2``
     - 282.8 ps
     - 303.2 (278.1 to 355.0)
     - 306.5 (288.9 to 319.8)
   * - ``u_slice3``
     - 284.3 ps
     - 293.6 (287.6 to 324.4)
     - 306.2 (288.9 to 319.6)
   * - ``u_filter``
     - 303.6 ps
     - 290.6 (269.3 to 329.1)
     - 284.4 (272.8 to 295.2)

The southern slices' registers are 23 ps before the northern ones', and the top registers that capture
their outputs reach up to 72 ps after them (``u_slice2``): those are the budget items that flat timing
fails. Trial 6 padded the partitions' clock pins to the latest one: the capturing registers' means then
lay within -7.2 to +13.0 ps of each partition at FF, but the latest of them still 67 ps after ``u_slice2``
(379.3 against 312.3 ps) and 52 ps after ``u_slice0``, since the pads are coarse (about 22 ps each at FF)
and the spread is the top tree's own (the ``u_slice2`` bank's branch above). Trial 6 was not taken: the
budget items need the spread of the banks' branches taken out first.

What the flow takes
-------------------

Trial 8's flow is the flow from this pass on: the grouping rule of trial 3 in the tree stage
(``flow/top_clock.tcl``), repeaters on long untimed two-pin nets at placement (trial 4,
``flow/tru.tcl``), and the ports budgeted again on the first global routes (``flow/tru.tcl``). Neither
repeaters on the clock nets (trials 5 and 7) nor padded partition clock pins (trial 6) are in it.

The ``u_slice2`` bank's branch is still the worst path at every global-route step of trial 8::

    timing 5_1_routed: WNS -73.8 ps, TNS -3866.1 ps
    timing 5_1_budgeted: WNS -71.0 ps, TNS -3806.8 ps          (u_tree.g_slice[2].g_context[2].entry[20]_reg)
    timing 5_1_repaired: WNS -38.6 ps, TNS -514.7 ps
    timing 5_1_grt: WNS -5.8 ps, TNS -10.4 ps

and its global routes have no overflow (16.81% of the capacity used).
