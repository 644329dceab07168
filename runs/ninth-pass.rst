Ninth pass: the top on the 1.5:1 outline, the patch stage at the top, and three starts of the release
=====================================================================================================

The eighth pass signed off both partitions on the 1.5:1 outline and left the top in its global-route
stage. This pass built the top on that outline to GDS and signed it off, found that the routed patch
stage cannot route its changes at the top, and started the release run three times without finishing
it. The partitions are the eighth pass's: every partition stage that reran on this pass's flow
(the patch stage, on each change to ``flow/patch.tcl``) wrote a database equal to the one before, so
their final databases and views did not change.

The top's build
---------------

The top was built on 14 threads from the eighth pass's placement, with the flow of commit 28cde89 up to
the ECO stage (the tree stage without the split of wide leaves). After the last change to the tree
stage's inputs, its synthesis, floorplan, power grid, placement and tree stages ran again on the same
content and wrote the same databases, so the global-route and later stages were not run again.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement, SS, ideal clock
     - -6.5 ps
   * - tree stage
     - +4.1 ps, 2,401 hold buffers, 276 port registers 41.3 ps from their mean
   * - global route, first routes
     - -296.4 ps, worst port register 102.4 ps after the mean (``clkbuf_leaf_9__17643_``)
   * - global route, after the leaves were hung higher
     - worst port register 33.8 ps from the mean
   * - global route, after repair
     - +21.6 ps, 644 and 172 more hold buffers, no overflow
   * - detailed route
     - 0 markers after 7 passes (12,570, 1,568, 1,121, 50, 15, 15, 0), 27 min on 14 threads
   * - ECO stage
     - +24.2 ps, hold +0.4 ps, 140 cells swapped in threshold (23 slow drivers and 113 cells on short paths to SLVT, 4 registers to RVT)
   * - patch stage
     - nothing patched (below)

The ECO stage's extraction read 14 clock sinks at TT over 60 ps and one register input over 320 ps at
SS::

    slew 5_4_eco: signal worst 725.6 ps at u_slice0/cfg_data[1], 5 pins over 320 ps at SS
    slew 5_4_eco: clock worst 86.2 ps at u_tree.g_slice[3].g_context[0].entry[1]_reg/CLK, 14 of 7425 sinks over 60 ps at TT
    patch 5_4_eco: 1 pins over 320 ps at SS, 14 clock pins over 60 ps at TT
    patch 5_4_eco: u_merge.g_lane[0].u_lane.arriving[18]_reg/D 376.9 ps

The four other pins of the first line are the slices' input pins, which sign-off does not judge at the
top. The 14 clock sinks are ``u_tree.g_slice[2]`` and ``u_tree.g_slice[3]`` registers at x = 157 um on
three leaves of their gated clocks, whose buffers stand 60 um east of them at x = 206 to
218 um. They lie in groups of 3 to 8 within 12 um of each other, so the tree stage's rule for outlying
sinks (farther than 12 um from every other sink of the leaf) did not take them.

The patch stage at the top
--------------------------

The patch stage had not run on a top before this pass. It was run on the top's ECO database four
times, and no run ended clean:

.. list-table::
   :header-rows: 1

   * - run
     - what was patched
     - result
   * - 1
     - 14 sinks onto 3 copies of their leaf buffers, 1 repeater, 11 nets rerouted
     - the router stopped on a pin that no change touched (DRT-1231, then DRT-0002)
   * - 2
     - as 1, with that pin's net (the scan enable) unrouted too
     - 120 markers from the first pass to the 64th; the same 120 after a round on the markers' nets
   * - 3
     - as 1, then, after the stop, every wire removed and the block routed again on its guides
     - 120 markers after the 64th pass, and again after a round on the markers' nets
   * - 4
     - the repeater alone, 2 nets rerouted, with the scan enable's net
     - 24 markers, from the second pass to the 64th

::

    [ERROR DRT-1231] Pin u_merge.g_lane\[0\].u_lane.arriving\[22\]_reg/SE does not have access point
    violation type: Short
        srcs: net:_02031_ net:clknet_0__17643_
        bbox = (163.4650, 74.3520) - (163.6020, 74.3760) on Layer M4
    violation type: Short
        srcs: net:u_merge.g_arriving\[0\].arriving\[18\] net:u_merge.g_arriving\[0\].arriving\[7\]
        bbox = (27.8930, 147.5640) - (27.9390, 147.5820) on Layer M2

The shorts of runs 2 and 3 lie every 4 um along the two clock nets that now drove the copies, from
x = 155 to 215 um in the band's south rows. Most of those of run 4 (15 of 24) lie every 4 um along 56 um of one M2 track at y = 147.6 um,
which the new repeater's input net shares with a kept net of the same bus. The nets carry no non-default
rule. Run 3 shows that the kept wires are not the cause by themselves, since every wire was routed again
there; the guides that the incremental global route gave the changed nets are the likely cause, and they
were not read.

The patch stage now leaves the top as the ECO stage wrote it (commit cbbd10b),
and the top's slow pins stay open. Where the route of the changed nets stops on a pin without access,
the stage unroutes those pins' nets too and routes once more, and where that stops or leaves markers, it
routes every net again on its guides. The partitions' patch stages patch nothing on this pass, so that
code is not exercised by any level of this pass.

Sign-off of the top
-------------------

The top was signed off on commit cbbd10b's build with ``--record``, on 8 cores in 33 min. The partitions'
reports that its levels check read were the eighth pass's (``tru_slice`` and ``tru_filter`` SIGNOFF PASS,
signed off again afterwards, below)::

    OPEN  electrical   7 of 13 items passed, 127 s
            fail slew/func/SS: 1 pins over; worst u_merge.g_lane[0].u_lane.arriving[18]_reg/D 0.3769 ns (at most 0.32)
    OPEN  clocks       8 of 10 items passed, 373 s
            fail slew/func/TT: 86.238 ps (at most 60), u_tree.g_slice[3].g_context[2].entry[1]_reg/CLK; 14 of 7420 pins over
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN tru (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - ``tru``
     - seventh pass (309.528 x 216.54 um)
     - this pass (315.576 x 210.60 um)
   * - verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 28 passed
   * - setup at SS
     - +10.8 ps
     - +24.2 ps (``u_merge`` queue to ``rsp2_msg[37]_reg``)
   * - hold, worst corner
     - +2.7 ps
     - +0.36 ps at FF (``u_tree.g_slice[0]`` to ``u_tree.g_slice[1]`` on the scan path)
   * - port register skew at SS
     - 48.4 ps
     - 42.8 ps (276 registers, mean 466.9 ps)
   * - clock slew at TT
     - 65.3 ps at 1 pin
     - 86.2 ps at 14 pins
   * - signal slew at SS
     - 335.8 ps at 2 pins
     - 376.9 ps at 1 pin
   * - static drop, VDD and VSS
     - 1.20%, 1.07%
     - 1.20%, 2.00% (1.998%, at ``wire7012``)
   * - placed cells, all levels (without buffers and ties)
     - not recorded (99,629 on the sixth pass)
     - 99,629 (top 17,651)
   * - power at TT, sustained workload
     - 310.5 mW
     - 311.0 mW (302.7 mW of it in the SRAMs at 3 mW each)

Setup and port skew improved, and hold and the VSS drop are now within 0.4 ps and 0.002 points of their
limits. The VSS figure was not read further on this pass.

Flat timing and the project's checks
------------------------------------

``make signoff-extra`` ran on the final netlists of all three levels. Every check passed except flat
timing's budget items:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, setup and hold
     - pass: setup +17.0 ps at SS, hold +14.1 ps at SS and +0.4 ps at FF, in both modes
   * - flat timing, budget items
     - fail: 26 of them (5 func SS, 7 func FF, 6 shift SS, 8 shift FF)
   * - SLVT share
     - pass: slice 1.0%, filter 3.8%, top 1.7% (limit 28%)
   * - outline and channels of the routed top
     - pass: aspect 1.4985, 66,460 um², channels 10.73, 11.14, 11.88 and 11.88 um
   * - starting utilization
     - pass: slice 0.539, filter 0.577
   * - scan shift
     - pass: 27,119 flops on 24 chains, each level and flat
   * - four-state reset
     - pass: 0 of 99 control ports unknown, RTL and flat netlist
   * - idle power
     - pass: 4.233 over 42.096 mW, 10.1% (limit 15%)

The budget items by copy, at SS in functional mode (the worst minimum output delay each slice's outputs
need, against -3 ps, and the filter's earliest input, against 10 ps), with each copy's mean register
clock::

    u_slice0: mean clock 469.2 ps   output_min -17.9 ps (res1_data)
    u_slice1: mean clock 469.0 ps   output_min -10.6 ps (tot_data)
    u_slice2: mean clock 445.4 ps   output_min -44.9 ps (tot_data)
    u_slice3: mean clock 445.5 ps   output_min -42.6 ps (res1_data)
    u_filter: mean clock 476.1 ps   input_min  -25.2 ps (req2_msg)

The two southern slices are clocked 24 ps before the northern ones, and their outputs need about 27 ps
more of the budget. The top's tree balances the mean of its own registers to the mean of all partitions'
registers, and not each partition to the top registers that it talks to, so the southern slices' early
clock is the top's to take out. The arrivals of the top registers that capture those outputs were not read
on this pass (the port registers' mean is 466.9 ps at sign-off's SS, but they are the unit's port
registers, not the partitions' neighbours). The next pass pads the southern slices' root branches to the
northern ones and balances each partition's neighbouring top registers to that partition, before any
budget is derived again.

A tree stage that moves groups of sinks
---------------------------------------

After the top was signed off, a trial in a scratch build (same commit, 14 threads, from the top's
placement) ran the tree stage with a wider rule for outlying sinks: the sinks of each leaf are grouped so
that every sink lies within 12 um of another of its group, and every group other than the largest gets a
copy of the leaf buffer at its centre, driven from the leaf's input net. The rule is not in the flow.

.. list-table::
   :header-rows: 1

   * - ``tru``
     - this pass's flow
     - trial
   * - sinks given leaf buffers of their own in the tree stage
     - 25 single sinks
     - 119 sinks in 47 groups
   * - tree stage: setup, hold buffers
     - +4.1 ps, 2,401
     - +4.1 ps, 2,408
   * - global route after repair
     - +21.6 ps
     - -4.4 ps (36 and 19 more hold buffers)
   * - detailed route
     - 0 markers after 7 passes, 27 min
     - 0 markers after 21 passes, 26 min
   * - ECO stage (flow's extraction): setup, hold
     - +24.2 ps, +0.4 ps
     - +30.1 ps, +3.6 ps
   * - clock slew at TT, worst and pins over 60 ps
     - 86.2 ps, 14
     - 43.9 ps, 0
   * - port registers, worst from their mean at SS
     - 29.3 ps (42.8 ps at sign-off)
     - 66.5 ps (``run_q_reg``, limit 50)

The rule takes every slow clock pin away, but the port registers' mean moved 10.7 ps later and
``run_q_reg``, on an unsplit leaf of 19 sinks, ended 66.5 ps from it, which sign-off's port skew limit of
50 ps would fail. The trial was not signed off, and the balance of the port registers after the group rule
is left for the next pass.

The release run
---------------

The release run (``make -j2 signoff`` from a clean clone, with an empty build folder) was started
three times and stopped each time, since a build of the same flow in the working build folder, one
stage ahead of it, showed that the top's patch stage would fail:

.. list-table::
   :header-rows: 1

   * - commit
     - started (UTC)
     - stopped
     - what the working build showed
   * - 28cde89
     - 04:14
     - 05:18, partitions routing
     - patch run 1 above
   * - c52e525
     - 05:46
     - 06:08, partitions in global routing
     - patch run 2
   * - 98747ac
     - 06:11
     - 07:03, partitions routing
     - patch run 3

In those runs the partitions' stages took, on their pinned threads and beside each other: slice
synthesis to global routing 8 min, filter synthesis to global routing 24 min (filter global routing
14.6 min, against 9.9 min alone on the eighth pass). A full run needs about 1 h 50 min for the
partitions, 1 h 15 min for the top and 30 min for the top's sign-off, so a fourth start after 07:40
could not have been recorded within this session. The release is left for the next session's start.

``make signoff`` now signs off each partition as soon as its views are built, while the other levels
are still being built, and runs the project's checks beside the top's sign-off; each level's exit
status is kept in ``build/signoff/LEVEL.status``, so that a level that fails still lets the others run.
Its per-level targets signed off both partitions on commit cbbd10b (``make -j2 signoff-tru_slice
signoff-tru_filter``, 11 min side by side on 4 cores each), with the same figures as the eighth pass::

    SIGNOFF PASS tru_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    SIGNOFF PASS tru_filter: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults

Each passed one check more than on the eighth pass, the record check, which compares the run's
figures with ``runs/signoff.csv``. The whole ``make signoff`` recipe has not yet run end to end.

Not run
-------

- The release run, and so the figures of one rebuild from an empty build folder.
- A fix of the top's slow clock sinks at the tree stage that also keeps the port registers' skew (the trial
  above was not signed off).
- The cause of the patch stage's shorts in the incremental global route's guides.
