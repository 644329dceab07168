Eighth pass: the 1.5:1 outline, the filter's route time, hold at single loads, and a routed patch stage
=======================================================================================================

The seventh pass left the top's die at 309.528 x 216.54 um (aspect 1.429), which the specification does
not allow, the filter's detailed route at 3 h 34 min on 4 threads, flat timing's 26 budget items open,
and the top at SIGNOFF OPEN on one slow clock pin and two slow nets. This pass rebuilt every level on
the new outline.

The outline
-----------

The slice's floorplan now solves the outline equation (``flow/floorplan.tcl``, ``solve_outline``, with
the shared settings in ``flow/outline.tcl``). It reads the filter's synthesized netlist, takes each
partition's core area from its cells (flops as their scan twins) and macros at its starting utilization,
and steps the common core width by four sites until the die, placed as the top's floorplan places the
partitions, holds the filter in the middle band with channels of at most 12 um at an aspect within
0.002 of 1.5::

    area: cells 2341.9 um2, macros and partitions 2247.2 um2
    area: tru_filter netlist 4850.7 um2 in 26802 instances
    outline: partitions 147.744 um wide, slice 60.480 and filter 59.400 um high; die 315.576 x 210.600 um,
      66460 um2, aspect 1.4985, band channels 11.04 um

.. list-table::
   :header-rows: 1

   * -
     - seventh pass
     - this pass
   * - die
     - 309.528 x 216.540 um, 67,025 um², aspect 1.4294
     - 315.576 x 210.600 um, 66,460 um², aspect 1.4985
   * - slice
     - 144.72 x 62.10 um
     - 147.744 x 60.48 um
   * - filter
     - 144.72 x 61.02 um
     - 147.744 x 59.40 um
   * - band channels
     - 11.32 and 11.63 um
     - 11.04 um

The floorplan check (``make outline``) now holds the locked goals, an aspect of 1.495 to 1.505 and at
most 67,700 um², and fails on the seventh pass's die and on a die 6 um taller
(``tests/cases/check_floorplan_tall_die.tcl``). The reshaped floorplan was reviewed with the
requirements and the plan alone; its points are F1 to F7 in the design review.

The slice's drop
----------------

The first slice on the new outline read 1.65% of static drop on VDD at sign-off (limit 1%, 0.89% on the
old outline)::

    fail drop/VDD: 1.648 % (at most 1), 11.5 mV at sram_clock_trunk_0 (83.43, 57.51)

Both SRAM clock buffers of that logic column sat at its north end beside the macro halo. The M5 straps,
at a 5.4 um pitch from the core's edge, now fell 0.4 um inside the halo and 4.9 um inside the column, so
the buffers drew their current along 4.3 um of M1 and M2 rail. The slice's M5 straps are now at 2.7 um.
Its global route had used 7.7% of M5.

The filter's route time
-----------------------

The seventh pass's filter took 3 h 34 min to route on 4 threads, 45 to 60 min a pass in its first three
passes. Its first pass left 19,085 violations, 72% of them on M2 and M3, where the global route had used
61.7% and 57.0% of the tracks it was given, against 23.0% on M5 and 33.9% on M6::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Recheck              8   2005      0   1584      0    585      0    115      0     10
    eolKeepOut           0   6015      0    815      0    731      0    126      0      3

Its global route now reserves 0.6 of M2, 0.45 of M3, 0.3 of M4 and 0.1 of M5 and M6 (0.45 and 0.25
before), which moved the demand up (M2 85,769 to 63,151, M5 51,540 to 83,076, M6 48,844 to 71,411, with
no overflow), and the filter routes on 10 threads beside the slice's 4. On the first run of this pass (its
tree later rebuilt, below) the first three passes took 16, 22 and 19 min and left 16,475, 3,088 and 2,673
violations (19,085, 4,501 and 4,057 before), on 2 h 18 min, 3 h 24 min and 2 h 56 min of CPU (2 h 52 min,
4 h 6 min and 3 h 24 min before). Most of the gain is the thread count: the end-of-line keep-outs on M2,
which come from the pins' access at 64% utilization, are still the largest group (4,929 in the first pass).

The rebuild's filter (below) routed in 1 h 19 min on 10 threads with 11 h 45 min of CPU (13 h 57 min
before), over nine passes: 15,942, 3,212, 2,528, 104, 16, 3, 2, 2 and 0 violations.

Minimum budgets that cover the built trees
------------------------------------------

Flat timing of the seventh pass's final netlists needed the partitions' minimum output delays down to
-53.7 ps (``u_slice2``, ``tot_data``, SS) and gave the filter's request inputs at -15.0 ps against its
10 ps. Budgets that cover these with about 10 ps (slice inputs 0, outputs -65; filter inputs -25,
outputs -40) were tried on the new outline. Neither partition could meet them::

    tru_slice  fail hold/func/SS: -0.038025 ns, dsp0_data[36] to u_pipe0.input_op[36]_reg/D
    tru_slice  fail output_hold/func/FF: -0.00822 ns, tot_data[6]_reg/QN to tot_data[6]; 122 of 266 miss
    tru_filter hold after the tree stage's repair: WNS -33.5 ps, TNS -8,307.9 ps

Under the 775 ps maximum budget, the registers that take the request inputs keep too little setup slack
for the delay that the lower minimum budget asks of them, and the filter's tree stage found none with
the 58 ps of setup slack that 33.5 ps of hold delay needs at its guard. The budgets went back to the
seventh pass's (slice inputs 20, filter inputs 10, outputs -3), and flat timing's budget items stay
open: the miss lies with the top's registers, whose clocks the top balances to the partitions' mean and
not to the boundary registers that they talk to.

Hold at single loads
--------------------

On the slice with those budgets, the resizer's hold repair stopped at -41.5 ps (RSZ-0064) and inserted no
buffer. Its worst endpoint, ``u_pipe0.input_op[36]_reg/D``, shares its input port buffer with
``u_pipe0.read_enable[3]_reg``, whose path had 21 ps of setup slack, and the resizer delays a net's
every load or none. After each hold repair, ``mend_hold_loads`` (``flow/hold.tcl``) now puts a buffer
in front of each short register pin, or in front of the buffer that drives a short output, where the
pin's own setup slack allows, one a round until the margin is met. On that slice's final database it
took hold from -41.3 to +3.2 ps on the placement estimate. On this pass's rebuild, with the seventh
pass's budgets, the resizer met the 5 ps margin nearly everywhere, and the step added 3 buffers in the
filter's tree stage and none elsewhere in the partitions.

The top's slow pins at their cause
----------------------------------

The seventh pass's slow clock pin, ``u_mgmt.filter_ready_q[1]_reg/CLK`` (65.3 ps at TT), lay 18 um west
of the nearest of the 17 other sinks of its leaf; the tree builder's clustering keeps a leaf within
25 um. The top's tree stage now gives each sink farther than 12 um from every other sink of its leaf a
copy of the leaf buffer beside it. Its two slow nets (335.8 and 335.1 ps at SS) ran 148 and 176 um from
placement's repeaters at the filter's east edge along the band channel to inverters at the west edge,
and the global-route stage's repair, with its 20% margin, read them as fast enough. Each of the top's
slew repairs is now followed by one with a 130 um wire-length bound.

A routed patch stage
--------------------

What is still slow after routing is patched on the routed database (``flow/patch.tcl``, stage
``5_5_patch``). A clock pin over 60 ps at TT moves, with the other slow sinks of its leaf, to a copy of
the leaf buffer at their centre, driven from the leaf's input net. A net with a pin over 320 ps at SS gets
a repeater halfway from its driver to its slow loads. The stage takes the wires off the nets that it
touched and off the nets of every cell that legalizing moved, routes them incrementally and writes the
database; the final stage extracts it. A level with nothing slow passes its database on unchanged.

The stage was tried on the seventh pass's routed top, on 2 threads, with a margin (58 ps and 310 ps)::

    patch 5_4_eco: 2 pins over 320 ps at SS, 1 clock pins over 60 ps at TT
    patch: repeater on net5115 at (97.0, 79.7), 1 loads 182.7 um from place5117
    patch: repeater on net5081 at (79.0, 80.1), 1 loads 154.8 um from place5083
    patch: 15 nets to route again
    patch: 0 markers after detailed routing

Its detailed route took 46 min on 2 threads for 15 nets, since each pass still walks the whole die.
Read again in a session of its own, the two pins were at 86.8 and 93.6 ps and the clock pin at 9.0 ps
at TT, and setup at +22.6 ps; but hold read -18.5 ps, because the margin had also moved six sinks at 58
to 60 ps to buffers of their own, which clocked them 20 ps early. The stage now patches only pins over
the limits and groups a leaf's slow sinks onto one buffer. In that trial, the stage's own report after
routing read the old wires, so the final stage's extraction now judges the patch.

Partitions
----------

Both partitions were rebuilt from placement on this pass's flow (commit ea30124 and the constraints of
490fbda), the slice on 4 threads beside the filter on 10, and the filter's patch stage was run again on
ce8341a's, which swaps launch leaves (below). Each whole sign-off run used ``--record``.

.. list-table::
   :header-rows: 1

   * -
     - ``tru_slice``
     - ``tru_filter``
   * - placed, SS, ideal clock (wall time)
     - -20.8 ps (57 s)
     - -4.0 ps (148 s)
   * - tree stage
     - -0.2 ps, 272 hold buffers (80 s)
     - -6.7 ps, 1,506 hold buffers and 3 at single loads (272 s)
   * - global route
     - +3.8 ps, 33 more hold buffers (273 s)
     - -20.6 ps, 240 more hold buffers (592 s)
   * - detailed route
     - 0 markers, 34 min on 4 threads
     - 0 markers, 1 h 21 min on 10 threads
   * - ECO stage (flow)
     - +13.2 ps, hold +3.4 ps
     - -9.3 ps, hold +1.5 ps
   * - patch stage (flow)
     - unchanged
     - +6.9 ps, 3 clock buffers in SLVT
   * - sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 27 passed
   * - setup at SS, both modes
     - +12.8 ps (``dsp1_data[37]`` to ``u_pipe1.read_enable[0]_reg``)
     - +0.46 ps (``cfg_data[29]_reg`` to its output port)
   * - hold, worst corner
     - +3.4 ps at FF
     - +1.5 ps at FF
   * - port register skew at SS
     - 14.3 ps (430 registers)
     - 32.1 ps (997 registers)
   * - clock slew at TT, signal slew at SS
     - 20.5 ps, 271.1 ps
     - 34.9 ps, 299.5 ps
   * - static drop, VDD and VSS
     - 0.83%, 0.52%
     - 0.37%, 0.31%
   * - starting and placed utilization
     - 53.9%, 55.0%
     - 57.7%, 59.6%

The filter's ECO stage ended at -9.3 ps, from ``cfg_data[29]_reg`` to its output port: the register's
BUFx8 leaf of 20 sinks took 67.8 ps behind a BUFx12f driving 11 leaves with 55.9 ps of slew, and clocked
it 60 ps after the mean, against the output's 200 ps inside the budget. The threshold swaps of the ECO
stage found no capture leaf to delay on a path to a port. The patch stage now swaps the leaf buffers, and
the buffers that drive them, of the registers that launch paths within 10 ps of setup to SLVT, where the
worst setup slack gets better and the worst hold slack does not get worse::

    patch: clock leaf clkbuf_1_0__f_clk_buffered_regs swapped to SLVT, setup WNS -9.3 -> -1.6 ps, hold WNS 1.5 -> 1.5 ps
    patch: clock leaf clkbuf_leaf_0_clk_buffered_regs swapped to SLVT, setup WNS -1.6 -> 6.9 ps, hold WNS 1.5 -> 1.5 ps

Sign-off read the same path 6.4 ps slower than the flow's extraction, at +0.46 ps. The filter meets
setup with no margin to spare on this path (the seventh pass's filter read 6.9 ps slower at sign-off
too), which a later pass should take back at placement.

Insertion delay
---------------

Each partition's tree is padded at its root to the common 365 ps insertion target at SS, which the
filter's gated branches set. On this pass's placed slice, a scratch tree stage without the target
(the same flow, ``cts_insertion_target`` unset) gave:

.. list-table::
   :header-rows: 1

   * - ``tru_slice`` tree stage
     - with the target (this pass)
     - without it (scratch)
   * - registers' mean arrival at SS, FF
     - 360.0 ps, 221.2 ps
     - 240.1 ps, 151.1 ps
   * - pad buffers at the root
     - 5
     - 0
   * - hold buffers from the resizer
     - 272
     - 147

Without the target, the top must still bring each slice's registers to the filter's and its own
registers' arrival, so the 120 ps would move from the slice's root to the top's slice branches, where
it is as little shared with the other partitions' paths as it is now. The 125 hold buffers a slice
would save (500 over four slices) are the measured gain; the clock power of either tree was not
measured (the scratch run's power report stopped on a corner that the stage does not load). The
target stays for this pass, and a top that balances to each view's own latency is left open.

Hand-off views
--------------

``make views`` now writes every level's hand-off views into ``build/LEVEL/handoff``: the GDS (the top's
with both partitions' layouts), the LEF abstract, Liberty at SS, TT and FF (each from a session with one
corner loaded and an SDC without ``set_driving_cell``), the final netlist and SPEF, and each mode's SDC as
``write_sdc`` resolves it. ``make commit-views`` copies the LEF and Liberty into ``views/``, and each
level's sign-off compares them in its ``rebuilt`` check. ``make flat-timing`` writes the budget table
(``budget.txt``) beside the worst paths.

The top
-------

The top was rebuilt on the partitions' new views on 14 threads. Its floorplan holds the outline goals
(``make outline`` on the floorplan: 315.576 x 210.600 um, aspect 1.4985, 66,460 um²) and its channels
(10.73, 11.14, 11.88 and 11.88 um). Placement read -6.5 ps at SS after 451 partition output nets were
buffered beside their pins, and the tree stage +3.9 ps, with 23 outlying sinks on leaf buffers of their
own, 276 port registers 41.3 ps from their mean after balancing, and 2,394 hold buffers (819 in the
seventh pass).

Its global-route stage did not finish. On its first run the resizer's long-wire repair put 358 buffers
on 293 routed nets, and 7 of them, over the slices, found no row within its own legalizing window::

    [INFO RSZ-0037] Found 293 long wires.
    [ERROR DPL-0036] Detailed placement failed.

With long wires left to the slew repair in that stage, the stage went on to fail in its second hold
repair, after setup had fallen from -118.3 ps on the first routes to -225.8 ps after the first repairs::

    timing 5_1_repaired: WNS -225.8 ps, TNS -11934.8 ps
    [INFO RSZ-0032] Inserted 1571 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst path is launched by five ``u_tree.g_slice[2]`` registers that the tree stage split off their
gated leaf (``clknet_leaf_12__17643_``, whose sinks spread from the west edge at x = 6 um to 98 um) onto a
copy of its buffer at the west edge: on the global routes that buffer takes 255.7 ps, and the
registers are clocked at 877.8 ps at SS, against a mean of about 505 ps at the top's port registers. A trial in a scratch build, from the same placement on 14 threads, ran the tree and global-route
stages without the split of wide leaves::

    timing 4_cts: WNS 4.1 ps, TNS 0.0 ps        (2,401 hold buffers)
    timing 5_1_repaired: WNS 14.8 ps, TNS 0.0 ps
    timing 5_1_grt: WNS 21.6 ps, TNS 0.0 ps     (hold met at its 10 ps margin)

The top's tree stage no longer splits wide leaves; sinks that stay slow after routing are the patch
stage's. The top was not rebuilt on that change within this pass. The
top was not signed off on this pass, and no figure of the top's routed layout, flat timing, scan shift,
reset simulation or idle power comes from it.

Not run
-------

- The top's stages from global routing on, its views and its sign-off, and every project check that
  reads the top's final netlist (flat timing, scan shift, four-state reset, idle power, SLVT share,
  channels of the routed top).
- ``make signoff`` from an empty build folder: each stage ran when its inputs' content changed, from
  the seventh pass's build.
- A build without the common insertion target beyond the slice's tree stage.
- The top's committed views (``views/tru*``) are still the seventh pass's, on the old outline; the
  partitions' are this pass's.
