Fifth pass: clock and slew repairs before routing, the top's threshold-swap ECO stage, and a rebuild
====================================================================================================

The fourth pass left the top routed with no marker but missing sign-off on setup (-8.3 ps), hold
(-2.2 ps), clock slew (84.7 ps at 21 sinks), port register skew (79.4 ps at four registers) and
signal slew (61 pins). This pass first gave the top's ECO stage those repairs and routed the top
again whole; all three such runs ended worse than they began. The ECO stage at the top now swaps
thresholds alone, and the repairs that need new cells moved to the stages before detailed routing,
where the routes come after them. Every level was then rebuilt from an empty build folder and signed
off again.

Routed ECO at the top that routes again
---------------------------------------

Three runs of a stage that repaired clocks, slew, setup and hold and routed the top again whole came
out worse than the database they started from. Each ran ``flow/eco.tcl`` with ``eco_timing_repair`` on the fill
stage's database, timed with the fill stage's extraction at SS, FF and TT:

- each group of clock sinks over 58 ps at TT within the tree's cluster diameter (25 um) got a copy
  of its leaf buffer at the group's centre, driven from the leaf's own input net;
- the slew repair ran with a wider margin;
- the port registers (every register that an input reaches, or that reaches an output, through
  logic alone, scan ports apart) were balanced: a leaf whose port registers arrive more than 35 ps
  after their mean had its own chain of buffers hung from the lowest ancestor net, above no clock
  gate, that brings it within 25 ps;
- setup was repaired by threshold and size to a 30 ps margin, since the top's sign-off read the
  worst path 22 ps slower than the fill stage's extraction did;
- hold was repaired, and every net was routed again on its guides.

In each run the register leaf of the request-ready registers (``u_mgmt.config_offered_q``,
``filter_ready_q``), which sits at the west edge beside the ``reqN_ready`` pins 150 um from its
branch, was hung two levels higher, and the gated lane branch whose leaf spread over 125 um of one
row was split::

    eco: 274 port registers, mean clock arrival 514.5 ps, worst 96.4 ps from it
    eco: leaf clkbuf_leaf_42_clk_top_regs (8 sinks, 96.2 ps late) hung from clknet_0_clk_top_regs
         instead of clknet_2_0_0_clk_top_regs by wire6215, 78.8 ps earlier
    eco: 7 slow sinks of clknet_leaf_11__17643_ moved to eco_clkbuf_1 at (60.5, 71.0)
    eco: 1 slow sinks of clknet_leaf_11__17643_ moved to eco_clkbuf_2 at (76.1, 71.8)
    eco: 10 slow sinks of clknet_leaf_11__17643_ moved to eco_clkbuf_3 at (156.9, 68.8)

Every figure below is the flow's own, with the stage's extraction after the reroute. The routed
database before the stage read +13.8 ps setup, -10.9 ps hold, 335 pins over 320 ps, 21 clock sinks
over 60 ps and 96.4 ps of port register skew on the same scale.

.. list-table::
   :header-rows: 1

   * - run (8 threads, whole reroute, 0 markers each)
     - first
     - second
     - third
   * - clock repair
     - 7 sinks moved to nearer leaves, 4 leaves split
     - 5 leaves split
     - 5 leaves split
   * - slew repair
     - 10% margin, 76 buffers
     - 25% margin and 120 um length limit, 747 buffers
     - 20% margin, 173 buffers
   * - hold repair
     - to 8 ps, down to 0 ps of setup, 458 buffers
     - to 3 ps, keeping 40 ps of setup, 170 buffers
     - to 3 ps, keeping 40 ps of setup, 171 buffers
   * - setup at SS
     - -78.3 ps
     - -1,435.6 ps
     - -87.1 ps
   * - hold at FF
     - -14.1 ps
     - -121.4 ps
     - -40.1 ps
   * - signal pins over 320 ps at SS
     - 270 (worst 667.6 ps)
     - 537 (worst 4,487 ps)
     - 248 (worst 671.9 ps)
   * - clock sinks over 60 ps at TT
     - 13 (worst 89.1 ps)
     - 0 (worst 57.3 ps)
     - 0 (worst 58.5 ps)
   * - port registers, worst from the mean
     - 44.2 ps
     - 140.4 ps
     - 45.5 ps

In the first run a hold buffer (``hold8401``, BUFx2) was put in front of the 150 um wire from
``rsp0_ready`` to the response registers. The repair times a new net without wire, so it saw the
buffer cost a few picoseconds, and after routing the path took 60 ps more. The same run moved five
sinks onto one leaf from 27 to 55 um away, and that leaf rose to 89.1 ps, so the later runs gave
slow sinks leaves of their own instead.

In the second run the length limit put repeaters in the channels beside the slices. The net from
``u_slice0/tot_data[3]`` to its repeater carried 151.6 fF after routing and took 2,027 ps, and the
port registers' mean arrival rose by 48 ps, which was not traced further.

In the third run the hold repair, told to keep 40 ps of setup, again put two buffers on the
``rsp0_ready`` wire (``hold8497``, ``hold8498``), since by its own timing of their unwired nets
setup stayed at 32.5 ps. The new leaf buffers hang from their old leaves' input nets, which were
then timed without wire as well, and after routing those branches arrived late enough to leave
-40.1 ps of hold into the slice 2 counting registers. Clock slew and port register skew were met.

All three failures come from timing new nets, and the clock nets they join, without wire until the
reroute. A stage that works at the top needs a global-route estimate for every changed net before
it repairs hold, or a second round on the rerouted database. Neither was tried.

Threshold-swap ECO stage
------------------------

The top's ECO stage now routes nothing again (``eco_reroute`` is 0 in ``flow/tru.tcl``). On the
fill stage's extraction at SS, FF and TT it swaps the drivers of nets over 288 ps at SS to SLVT,
then the cells of paths short of a 30 ps setup margin to SLVT, and then the launching register of
each hold miss to RVT where that register keeps 40 ps of setup. The extraction stays valid, since
only the threshold implants differ between the flavours' layouts.

The resizer's own setup repair crashed in the global router's callback on the reloaded database,
and with an incremental global route around it the router took the wires off six nets of the
swapped cells, which the sign-off parasitics check then failed. The stage therefore swaps by
``replace_cell`` alone. Tried on the slice's global-route database (a scratch session, 60 ps
margin), the first version crashed in the path expansion, since it read a path after a swap or a
hold-slack query had freed it, and without a hold guard the swaps took hold from +3.7 to -12.4
ps. Each round now reads the cells of all its paths first, and leaves alone a cell with less than
15 ps of hold slack at its output: setup went from -2.0 to +22.3 ps in 159 swaps and hold from
+3.7 to +1.0 ps.

Clock and slew repairs before routing
-------------------------------------

The repairs that need new cells now come before detailed routing, where the routes follow them.
The shared clock repairs moved from the ECO stage into ``flow/clock_repair.tcl``.

- Tree stage at the top: every leaf whose sinks spread over more than twice the cluster diameter
  (50 um) is split. Its sinks are grouped within 25 um; the group nearest the leaf buffer stays on
  it, and each other group gets a copy of the buffer at its centre, driven from the leaf's input
  net, before the tree's nets are repaired and legalized. In a trial top on the partitions'
  placed views the stage found the gated lane leaf of the routed top again (20 sinks over
  119.7 um of one row) and four more. Then the leaves of port registers that arrive more than
  35 ps after the port registers' mean are hung higher up their trees.
- Global-route stage at the top: once the first incremental global route is open, the port
  registers are balanced again on the global routes (``balance_ports_on_routes`` in
  ``flow/tru.tcl``), and the repairs that follow time the new clock nets on their routes.
- The top's hold repair in the tree and global-route stages aims at 10 ps (5 ps before), since
  the routed top read -10.9 ps of hold at FF after a 5 ps repair.
- The global-route stage's slew repair has a margin: 20% at the top, 10% in the filter, none in
  the slice. The filter's routed database then had 6 pins over 320 ps at SS (19 in the fourth
  pass), and its ECO stage cleared them with three SLVT swaps (worst 286.8 ps).
- At the top, cells that lie over a partition are legalized within 60 um across and 40 um up and
  down: in the first top run of this pass, the 20% slew margin put three repeaters (``wire8075``,
  ``wire8210``, ``wire8240``) over the slices beyond the legalizer's default window of 27 um, and
  the global-route stage stopped on DPL-0036. Where no cell lies over a partition the call is
  unchanged.

Rebuild from an empty build folder
----------------------------------

The build folder was lost between sessions, so every level was rebuilt with ``make`` from an empty
one: the slice on 4 threads, the filter on 10 and the top on 8, the counts that
``flow/flow.mk`` now gives each level. A clean ``make views`` first stopped at once, because the
top's layer file named the partitions' LEFs by absolute path, which make does not match to its
relative targets; it now names them as make does.

The slice reproduced the fourth pass exactly: 17,972 cells at global route, the same clock sink
(61.1 ps) moved to a leaf 15.9 um nearer and the slice routed again whole (47 min), and sign-off
figures equal to the last recorded ones in every column of ``runs/signoff.csv``. Its detailed route
took 43 min on 4 threads; the filter's took 2 h 15 min on 10.

The top on the rebuilt partitions
---------------------------------

The top was rebuilt on the partitions' new views (``make build/tru/6_final.gds``, 8 threads). Its
first global-route stage stopped on DPL-0036 (above); the run below is the second, from synthesis.
Every figure is the flow's own: placed and tree stages on placement estimates, the routed database
on the fill stage's extraction, the final stage on its own extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement, SS, ideal clock
     - -185.2 ps, TNS -517.9 ps (-150.2 ps in the fourth pass), on the paths from the request pins
       into the lane wake registers at the root gates
   * - tree
     - 2 leaves of the gated lane branch over 50 um (20 sinks over 71.8 um, 10 over 77.9 um) split
       with 4 buffers; the port registers' worst 48.3 ps from their mean, 44.1 ps after two late
       leaves were hung one level higher (27.5 and 23.2 ps earlier); 1,626 hold buffers; +19.7 ps
   * - global route
     - 0 overflows; port registers 58.2 ps from their mean on the global routes, on the two leaves
       at the west edge beside the ``reqN_ready`` pins, which no higher net brought nearer;
       -172.0 ps before repair, +16.6 ps after (144 hold buffers, 33 cells over the slices legalized
       within the wider window)
   * - detailed route
     - 10,951 violations after the first pass, 0 markers, 51 min on 8 threads
   * - routed database, fill stage's extraction
     - setup +4.5 ps (SS), hold -11.1 ps (FF, request pins into ``u_filter``); 260 pins over 320 ps at
       SS (worst 667.3 ps at ``u_filter/dsp6_credit``); 1 of 7,425 clock sinks over 60 ps at TT
       (89.3 ps; 21 in the fourth pass); port registers 44.2 ps from their mean (96.4 ps)
   * - ECO stage (threshold swaps, 136 s)
     - 68 drivers of slow nets and 50 cells of setup paths to SLVT, no launching register to swap
       (the hold misses start at input ports); setup +32.5 ps, 215 pins over 320 ps on the stage's own
       extraction afterwards; its timing right after the swaps, on the fill stage's extraction, read
       -921.5 ps, which was not traced
   * - final stage
     - setup +21.1 ps (SS), hold -3.0 ps (FF, the same request-pin paths)

The 20% slew margin at global route did not carry to the routed top: the pins over 320 ps are still on
the long nets between the top's logic and the partitions' pins, whose routes over and round the
slices come out longer than their global routes. Hold stays short on the request pins' paths into
the filter, which start at ports, where no register swap can help.

.. image:: images/tru_final.png
   :alt: routed top after its ECO stage: four slices, the filter west of the band, the top's logic east

Sign-off runs
-------------

Each level's whole run (``signoff run signoff/NAME.toml --record``, 4 jobs at the slice, 6 at the
filter, 10 at the top) on the rebuilt databases, with the pending list as it stood before each run.

.. list-table::
   :header-rows: 1

   * - check
     - ``tru_slice``
     - ``tru_filter``
     - ``tru``
   * - verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF PASS, 26 passed
     - SIGNOFF FAIL, 24 passed
   * - setup and hold
     - +15.9 ps, +1.5 ps
     - +10.1 ps, +2.8 ps
     - +17.1 ps (``req1_valid`` to ``u_clock.lane_wake_q[0]_reg/D``), +1.8 ps; the check failed only
       on its pending row, which now had nothing under it and is removed
   * - clocks
     - pass (57.7 ps, port registers 20.9 ps)
     - pass (40.8 ps, port registers 31.8 ps)
     - open: 89.3 ps at 1 of 7,420 sinks; port register skew 53.3 ps at 3 of 276, early
       (``filter_awake_reg`` at 437.5 ps against a mean of 490.9 ps at SS)
   * - electrical
     - pass (280.3 ps)
     - pass (286.8 ps)
     - open: 5 pins over 320 ps at SS, worst 344.5 ps at ``u_merge.g_lane[0].u_lane.arriving[141]_reg/D``
   * - ir
     - pass
     - pass
     - fail: 8.55% on VDD at ``u_slice3``, 7.25% on VSS at ``u_slice1`` (limit 2%)
   * - levels
     - not applicable
     - not applicable
     - open: ``tru_slice`` is OPEN at its own level
   * - rtl
     - open (212 register names)
     - pass
     - pass
   * - mutants (all, control)
     - 26 of 30, 18 of 20
     - 28 of 30, 16 of 20
     - 30 of 30, 20 of 20
   * - drc, lvs, equiv, gatesim, bench, coverage, routing, power
     - pass
     - pass
     - pass (drc on 137 of the die's 682 windows, 30 min)

The filter's first run on the rebuild failed only on its pending slew row, which then had nothing
under it; with the row removed, the second run is the PASS above. The top's power check counts each
slice with the 73.5 mW of the slice's own run and the filter with its 8.5 mW (310.4 mW in all, 302.5 mW
in macros). In the fourth pass's top run the scratch build had streamed the partitions' GDS again and no
partition run had judged those files; that run's ir check passed, and whether it counted the same
partition power was not recorded. After these runs ``signoff/pending`` listed the top's ir drop, gave
its clock and slew rows this run's figures and lost the slack row. The top's whole run was then made
again on the same databases at a8be4bf (12 jobs, 33 min)::

    SIGNOFF OPEN tru (not signed off): 25 passed; open: ir, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on the final netlists (``make -k signoff-extra STAGE=6_final THREADS=2
SIM_THREADS=2``): scan shift passes at every level and flat (27,151 flops on 24 chains), the reset
simulation passes (0 of 99 control ports unknown, RTL and netlist), idle power is 8.9% of the
workload's (3.694 over 41.705 mW), SLVT shares are 0.5%, 0.8% and 1.1%, the channels are 11.32,
11.63, 11.88 and 11.88 um, and the partitions' starting utilizations are 0.538 and 0.574. Flat timing
fails 32 checks::

    PASS setup/func/SS: WNS 10.1 ps, TNS 0.0 ps
    FAIL hold/func/FF: WNS -2.8 ps, TNS -118.2 ps
    FAIL hold/shift/FF: WNS -9.2 ps, TNS -1482.5 ps
         crossing hold     -9.2 ps  req3_msg[97] -> u_filter/lane_value[97]_reg/D
    FAIL budget/func/SS/u_filter/input_min: earliest input -10.7 ps (req3_msg), the partition's constraints give 20
    FAIL budget/func/SS/u_slice3/output_min: outputs need a minimum output delay of at most -60.7 ps (res1_data), the partition's constraints give 0

The top's own sign-off, which times the filter by its FF view, meets hold on the same paths; flat
timing shows the filter's inputs repaired against a minimum input delay of 20 ps that the top's
request pins undercut by up to 30 ps. The partitions' minimum delays from the top's earliest placed
arrivals, and with them a rebuild of both partitions, are the next step.

What is open after this pass
----------------------------

- the top's ir drop: the top's grid over the slices needs more straps and vias into the slices' pins;
- the top's clock slew at one sink, its three early port registers and its five slow pins, which a
  routed ECO that routes only changed nets could mend, or the tree and global-route stages before it;
- the partitions' minimum delay budgets and flat hold;
- the slice's rtl check, the top's placement bar with an ideal clock, the common insertion target,
  ``CONTEXTS`` and RTL freeze, as the README lists them.
