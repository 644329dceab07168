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

Detailed routing at the filter's edge
-------------------------------------

Trial 8's detailed route stopped at 5 markers from its ninth iteration on, all on M6, and the flow's two
rounds that route the marked nets again (their wires removed) ended at 3 and 6; the stage was stopped
after 74 minutes. Every marker lay on the east edge of ``u_filter``, whose pins are on M6 inside an
obstruction that covers the whole of its M6::

    violation type: Short
        srcs: inst:u_filter net:net5342
        bbox = (154.7410, 100.9920) - (154.8750, 101.0240) on Layer M6
    violation type: Short
        srcs: inst:u_filter net:cfg_data\[24\]
        bbox = (154.9330, 91.8400) - (154.9440, 91.8720) on Layer M6
    violation type: Metal Spacing
        srcs: inst:u_filter net:cfg_data\[15\]
        bbox = (154.9440, 83.2640) - (154.9970, 83.2960) on Layer M6

The first lies 0.134 um west of the pin of ``ctx_free[3]`` (154.875 to 154.944 um), inside the
obstruction; the others are M6 shapes that end 0.011 um inside the filter's edge or within spacing of it.
A via from M7 onto such a pin, or down to M6 beside the edge, leaves shapes like these. The flow now
blocks a strip of the via layer above each partition's highest pin layer, from 0.3 um inside each edge
to 0.15 um outside it (V6 for ``u_filter``, V5 for the slices), before the top's first detailed route
(``flow/tru.tcl``), so that such pins are reached along their own layer; the stage's inputs now also
name the level's settings file, which they had left out. On the same global routes the stage then
routed clean in 29 minutes::

    route: V6 blocked along the edges of u_filter, above its pins on M6
    route: 20 via blockages along the partitions' edges
    [INFO DRT-0199]   Number of violations = 13594.        (then 1830, 1062, 95, 74, 74, 21, 14, 14, 12)
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 markers after detailed routing

The routed top's first sign-off, and the threshold swaps that followed
-------------------------------------------------------------------

Trial 8's routed top went through the tree ECO, patch and final stages as the flow stood (setup +35.1 ps,
hold +0.3 ps on the fill stage's extraction; clock slew 43.6 ps at TT with no pin over 60 ps), and was
signed off in its scratch folder (``signoff run signoff/tru.toml``, without ``--record``)::

    FAIL  slack        28 of 30 items passed, 94 s
            fail hold/func/FF: -0.007027 ns (at least 0), cpl_ready to context_state[9]_reg/D; 8 of 16023 endpoints miss, by 0.02821 ns in all
    OPEN  electrical   9 of 13 items passed, 93 s
            fail slew/func/SS: 1 pins over; worst _24963_/A 0.3562 ns (at most 0.32)
    OPEN  clocks       7 of 10 items passed, 313 s
            fail port_skew/func/SS/clk: 0.052863 ns (at most 0.05), u_clock.lane_wake_q[0]_reg/CLK at 0.5188, mean 0.4659; 8 of 276 port registers over
    PASS  drc          3 of 3 items passed, 2059 s
    FAIL  rebuilt      0 of 4 items passed, 1 s
    SIGNOFF FAIL tru (not signed off): 25 passed; failed: slack, rebuilt, levels, record; open: clocks, electrical; not applicable: frozen, antenna, faults

``rebuilt`` fails, as a changed top must against views committed from another flow, and ``levels`` and
``record`` with it. The clock pins' slew passed at every corner, and the slow register input of the ninth
pass is gone. Three misses were left:

- **Hold, -7.0 ps at FF.** Eight paths from the south input ``cpl_ready`` through SLVT repair and hold
  buffers into ``context_state`` registers clocked 84 ps after the input's reference register, on a
  42.7 fF branch of the top's register tree. The ECO stage had read +0.3 ps: it read the constraints before
  the extraction, so its ports were budgeted at another register than sign-off's.
- **Port register skew, 52.9 ps at SS** (limit 50): eight registers on two 20-sink leaves at the north end
  of the channel east of the filter (``clkbuf_leaf_5_clk_top_regs`` and ``clkbuf_leaf_6_clk_top_regs``).
- **Signal slew, 356.2 ps at SS at ``_24963_/A``**: a 97 um net along the channel over ``u_slice2`` from the
  placement repeater ``place5040`` (BUFx3, already SLVT) to an inverter. The top's ECO stage does not
  route again, so it cannot resize that driver.

The ECO stage of the top now reads its constraints again on the fill stage's extraction (``eco_rebudget``
in ``flow/tru.tcl``), and mends hold paths and the port registers' skew by threshold swaps, which need no
new routing (``swap_hold_paths`` and ``swap_port_leaves`` in ``flow/eco.tcl``): a cell on a path short of
8 ps of hold is swapped to RVT alone and kept where the worst setup slack stays at or above the lower of
its value and 10 ps and hold does not fall; the leaf buffer of a port register more than 45 ps from the
mean is swapped to SLVT (late) or RVT (early) where the worst register comes nearer the mean and neither
worst slack falls below the lower of its value and zero. The partitions set neither, and their stages are
unchanged. Three rounds on the same routed database (each from the ECO stage on) settled the order::

    timing 5_4_routed: WNS 0.7 ps, TNS 0.0 ps                 (budgeted again; -28.3 ps before)
    timing 5_4_routed: hold WNS 3.2 ps                        (+0.3 ps before)

    round 2, hold swaps after the setup swaps, all of a round's cells at once:
    timing 5_4_eco: WNS -12.3 ps, TNS -80.4 ps                (u_mgmt.address_q[6]_reg, through cells swapped to RVT)
    round 3, each hold swap checked alone, after the setup swaps:
    eco: setup WNS -530.2 ps, hold WNS -5.7 ps after setup and launch swaps
    timing 5_4_eco: WNS -12.3 ps, TNS -80.4 ps                (the -530.2 ps read after the setup swaps let every swap through)
    round 4, hold and port swaps first, the setup swaps, then hold swaps again:
    eco: 9 cells on paths short of hold swapped to RVT
    eco: 5 port register leaves swapped
    eco: 264 cells on paths short of setup swapped to SLVT
    eco: 22 more cells on paths short of hold swapped to RVT
    timing 5_4_eco: WNS 22.0 ps, TNS 0.0 ps
    timing 5_4_eco: hold WNS 3.9 ps
    skew 5_4_eco: 276 port registers, mean clock arrival 492.9 ps, worst 52.7 ps from it at u_clock.lane_wake_q[0]_reg/CLK

The ECO stage's own skew figure (latest arrivals at SS) read 61.3 ps where sign-off read 52.9 ps on the
first round, so the two are not the same measure. Why the worst setup slack read -530.2 ps after the
setup swaps in round 3, and -1,041.8 ps in the first round, until the next extraction was not found.

The routed top's sign-off after the swaps
-----------------------------------------

The fourth round's database went through the patch, final and view stages and was signed off in its
scratch folder, at the flow of 4e82a5d, before ``views/tru*`` were committed from it (so ``rebuilt`` failed
against the older views)::

    PASS  slack        30 of 30 items passed, 171 s
    OPEN  electrical   9 of 13 items passed, 168 s
            fail slew/func/SS: 1 pins over; worst _24963_/A 0.3562 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst _24963_/A 0.3291 ns (at most 0.32)
    FAIL  clocks       10 of 11 items passed, 429 s
            fail pending/*: nothing fails under the pending row tru:clocks:*: remove the row
    PASS  drc          3 of 3 items passed, 3016 s
    FAIL  levels       0 of 2 items passed, 0 s
            fail tru_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       25 of 26 items passed, 0 s
            fail power_mw: 8.398, recorded as 311.03 (within 6.22)
    SIGNOFF FAIL tru (not signed off): 26 passed; failed: clocks, rebuilt, levels, record; open: electrical; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - ``tru``, sign-off
     - ninth pass (cbbd10b)
     - first round of this pass
     - fourth round of this pass
   * - setup at SS
     - +24.2 ps
     - +8.5 ps
     - +22.6 ps
   * - hold at FF
     - +0.36 ps
     - -7.0 ps (8 endpoints)
     - +3.9 ps
   * - port register skew at SS
     - 42.8 ps
     - 52.9 ps (8 registers over 50)
     - 44.2 ps (47.5 ps at TT, 49.7 ps at FF)
   * - clock pin slew at TT
     - 86.2 ps at 14 pins
     - 43.6 ps, none over 60
     - 43.6 ps, none over 60
   * - signal slew at SS
     - 376.9 ps at 1 pin
     - 356.2 ps at 1 pin
     - 356.2 ps at 1 pin (``_24963_/A``)
   * - static drop in the top grid
     - VSS 1.998%
     - 1.96%
     - 1.96%
   * - DRC
     - pass
     - pass
     - pass

So every clock item of the top passes, and the pending row for them was removed. The only miss of the top
left is the one slow net, which stays on the pending list. ``levels`` and ``record`` fail in a scratch
folder by construction: no sign-off of the partitions ran there, so the top cannot read their power (8.4 mW
against the record's 311.0 mW, which holds the SRAMs' 302.7 mW); both are judged in a whole ``make
signoff``. The top's committed views now come from this build, and ``signoff run signoff/tru.toml --only
rebuilt`` passed against them (4 of 4 items). The port registers' figures come from a run of the
``clocks`` check alone with ``-v`` on the same build::

    pass port_skew/func/SS/clk: 0.044225 ns (at most 0.05), u_clock.lane_wake_q[0]_reg/CLK at 0.5101, mean 0.4658; 0 of 276 port registers over
    pass port_skew/func/FF/clk: 0.049726 ns (at most 0.05), u_clock.lane_wake_q[0]_reg/CLK at 0.336, mean 0.2863; 0 of 276 port registers over

At FF the margin is 0.3 ps.

The project's checks on the same final netlists (``make -k signoff-extra``, the partitions' being the
release run's):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, setup
     - pass: +17.0 ps at SS, both modes
   * - flat timing, hold
     - fail: -0.4 ps at FF in the functional mode (``u_slice2/u_pipe1.err_underflow_reg`` to
       ``u_mgmt.underflow_q[5]_reg``) and -12.1 ps at FF in the shift mode (``u_mgmt.address_q[0]_reg`` to
       ``scan_out[0]``); the ninth pass's netlists passed at +0.4 ps
   * - flat timing, budget items
     - fail: 25 items (26 on the ninth pass); ``u_slice2`` outputs need -43.3 ps against -3 at SS, the
       filter's request inputs arrive at -25.2 ps against 10
   * - SLVT share
     - pass: slice 1.0%, filter 3.8%, top 2.5%
   * - outline, channels and starting utilization
     - pass: 1.4985, 66,460 um², channels 10.73 to 11.88 um, 0.539 and 0.577
   * - scan shift
     - pass: 27,119 flops on every chain, each level and flat
   * - four-state reset
     - pass: 0 of 99 control ports unknown
   * - idle power
     - pass: 4.236 over 42.135 mW, 10.1% (limit 15%)

The flat hold misses are new with this build. Both cross between the levels (a slice's output into a top
register, and a top register into the scan output port), where the top's sign-off times the partition by
its view and flat timing by its netlist. The five port-register leaves that this build swapped to SLVT
may clock some of those top registers earlier; that was not read further.

What is left
------------

- **The one slow net** (``_24963_/A``): a routed ECO that resizes ``place5040`` in place and routes its two
  nets again is the next step; the top's patch stage, which adds repeaters with long new nets, could not
  route around kept wires on the eighth pass.
- **Flat timing**: the two hold misses above, and the budget items, whose cause (the top registers that
  capture ``u_slice2``'s outputs clocked up to 72 ps after it) is the top tree's spread along the channel
  (above).
- **Release 1.0**: this pass made no release run. The top repeats on one machine, so a release run of this
  commit on this pass's machine should reproduce the scratch build's top and its committed views; that is
  to be shown by the release run itself.
