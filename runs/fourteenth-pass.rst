Fourteenth pass: a routed retiming stage tried on the filter, and the top's port registers judged at SS and FF
================================================================================================================

The thirteenth pass's rebuild of c85f794 left the filter and the top SIGNOFF OPEN. This pass read sign-off's
paths of both misses, wrote a routed retiming stage for them, tried it on a copy of that rebuild's build folder,
and tried judging the top's port register skew at SS and FF in its tree and global-route stages. The retiming
stage's choices close the filter's setup and hold on its extraction, but routing the changed nets on the
routed filter did not converge, so no level retimes yet and no level was built again for sign-off. The RTL, the
constraints, every level's layout and the committed views are unchanged; the figures of the thirteenth pass
stand.

What the rebuild of c85f794 missed
----------------------------------

The filter missed sign-off at its boundary registers only: setup -10.0 ps at SS (``ctx_free[1]`` into
``free_q[1]_reg``), hold -6.7 ps at FF (``dsp3_credit`` into a dispatch credit register) and one port register
57.8 ps from the mean at SS. The thirteenth pass's trial of the top's routed repair (threshold swaps for setup,
hold and port register skew, on the fill stage's extraction, with the ports budgeted again on it) met hold and
skew on a copy and left setup at -16.5 ps on five dispatch credit inputs.

Sign-off's paths of that trial show why swaps cannot close those five. Each input runs from its pin through
its input buffer, up to four hold buffers (RVT ``BUFx2``, about 30 ps each at SS and 12 ps at FF) and an AND
into its ``credit_q`` register. The registers hang on the slower half of the filter's register tree, whose
leaves hang from one branch net of 13 leaves and arrive about 30 ps after the other half's at both corners::

    candidate leaves of g_dispatch[3].u_dispatch.credit_q_reg, late arrival at SS, early at FF (ps)
      own leaf  clknet_leaf_7_clk_buffered_regs   438.3   243.3
      nearby    clknet_leaf_5_clk_buffered_regs   407.6   213.5
      nearby    clknet_leaf_4_clk_buffered_regs   400.9   210.1

The tree stage put the hold buffers in against those late clocks, so at FF the registers kept only 3 to 10 ps
of hold. A swap from RVT to SLVT gives a buffer's path about 2.8 times as much at SS as it takes at FF (the
library's ``BUFx8`` at 23 fF and 20 ps: 16.6 ps against 5.9 ps), so the worst register, 15.8 ps short of setup
with 2.8 ps of hold, would need about 5.6 ps of hold to give; every swap that mended its setup broke its hold.
Moving a register to a leaf of the earlier half gives hold about as much at FF as it takes setup at SS, and
taking a hold buffer off gives setup about 2.5 times what it takes from hold (29.9 ps against 11.9 ps for
``hold4869`` in sign-off's paths), so the two together close both.

The top met setup and hold and missed two clock items, both at ``u_mgmt`` registers:

- ``u_mgmt.underflow_q[6]_reg`` hung directly from a branch net of nine pins spanning 90 um, at 69.5 ps at TT;
- ``u_mgmt.config_offered_q[2]_reg`` at the west edge was 42.6 ps from the mean at SS, 54.5 ps at TT and 62.3 ps
  at FF. Its leaf's input net runs 299.5 um from ``clkbuf_1_0_0_clk_top_regs`` round the filter to a repeater
  97 um away, and that wire took 90.8 ps at FF. Wire delay falls less from SS to FF than the cell delay of the
  other branches, so a register behind it is late at FF by more than at SS. The top's flow balanced its port
  registers on the latest arrivals, at SS, and read 29.1 ps on the global routes.

The flow changes
----------------

Each change below is in the flow, and none of them is meant to change a layout as committed: no level is
listed in ``RETIME_LEVELS``, no level has a routed settings file, and the top does not set
``port_skew_corners``. On a copy of the thirteenth pass's build folder at 2f6feb2, ``make`` ran the slice's and
the filter's ECO and patch stages again on the changed scripts, and at 5b8cdd1 their patch stages once more;
each wrote a database equal byte for byte to the rebuild's, so no later stage of either ran again and their
views are the committed ones. The top's stages were not run at either commit: its tree, global-route and ECO stages call the changed procedures on their
default path, whose arithmetic is unchanged, but that was read, not run.


The routed retiming stage (``flow/retime.tcl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A level listed in ``RETIME_LEVELS`` runs it after its patch stage, in two phases, each on a database and its
extraction from a session of its own (``flow/extract.tcl``), since an extraction in the session that routes
would drop the kept wires' patches:

- phase 1 takes the registers below 0 ps of setup at SS on a path from an input port, the clock pins over
  59.5 ps at TT, and the port registers more than 45 ps from the mean at any corner. For each it scores the
  register's own leaf and every leaf of the same clock gating within 40 um with at most 21 sinks after the
  move, with none up to all of the hold buffers of its setup path taken off, by the least of: setup into and
  out of the register over 10 ps, hold into and out of it over 5 ps, the port register skew within 35 ps, and
  the clock slew under 59.5 ps, all worked out from the extraction before any change. A scan input that a
  moved register's earlier launch would leave under 5 ps of hold gets hold buffers in front of it. The clock
  pins are then moved, the buffers taken off and put in, the new cells legalized among the locked others, and
  the changed nets routed again;
- phase 2 reads a new extraction and, where hold with the scan enable free is under 1 ps, repairs it with
  buffers to 4 ps, keeping 10 ps of setup, and routes those nets again.

The route of changed nets is shared with the patch stage (``flow/route_changed.tcl``), whose use of it is
unchanged.

Tried on the filter
~~~~~~~~~~~~~~~~~~~

The filter's ECO stage was run on a copy of the rebuild's fill stage with the top's routed repair and a 5 ps
hold guard on setup swaps (these settings are no longer in the tree)::

    eco: 897 cells on paths short of setup swapped to SLVT
    eco: 77 more cells on paths short of hold swapped to RVT
    timing 5_4_eco: WNS -16.6 ps, TNS -60.6 ps
    timing 5_4_eco: hold WNS 2.5 ps
    skew 5_4_eco: 1004 port registers, mean clock arrival 394.6 ps, worst 47.4 ps from it at g_dispatch[5].u_dispatch.credit_q_reg/CLK

Phase 1 on that database chose, for the five credit registers (margins over 10 ps of setup and 5 ps of hold,
before and after)::

    g_dispatch[2] credit_q  to clknet_leaf_3,  2 hold buffers off: setup in -20.8 -> 2.5, hold in 0.8 -> 8.7
    g_dispatch[3] credit_q  to clknet_leaf_5,  2 hold buffers off: setup in -26.0 -> 10.3, hold in -2.2 -> 6.7
    g_dispatch[4] credit_q  to clknet_leaf_2,  2 hold buffers off: setup in -18.2 -> 6.9, hold in -1.9 -> 7.2
      g_response[2].u_response.count[0]_reg/SI hold 23.5 ps, -3.9 ps after the move: 1 hold buffer in front of it
    g_dispatch[5] credit_q  to clknet_leaf_19, 2 hold buffers off: setup in -24.0 -> 5.8, hold in 3.9 -> 11.5
    g_dispatch[7] credit_q  to clknet_leaf_2,  1 hold buffer off:  setup in -18.3 -> 10.0, hold in 17.4 -> 7.4
    retime: 5 clock pins moved, 9 hold buffers taken off, 1 put in

Every other margin (setup and hold out of each register, skew, clock slew) stayed positive in the prediction.
These are predictions from the unchanged extraction; no extraction of the changed layout was read, since
its route did not finish.

The router walks the whole block on every pass, about 13 min on the filter on 10 threads, and a rerun of it on
a routed database that it had left clean reports markers on wires that it did not change:

.. list-table::
   :header-rows: 1

   * - database
     - markers reported
   * - the filter's route stage output of the rebuild of c85f794, unchanged
     - 275 by 30% of the first pass
   * - the filter after the ECO stage above, unchanged, with and without fill
     - 270 by 30% of the first pass, both
   * - the same with the guides of every unchanged net cleared
     - 275 by 30% of the first pass
   * - the retimed filter (16 changed nets)
     - 1,313 and 1,222 at the end of the first two passes, 1,543 by 50% of the third

The route stage had left that database with no marker. Of the 1,222 markers after two passes on the
retimed filter, 1,114 were metal spacing, 966 of them between a signal wire and VDD or VSS on M2, and 111
named a changed net: 54 shorts (40 on M2) and 44 end-of-line keep-outs with other signal nets, on the five
leaf nets that took or lost a register. Each route stopped once or twice on a pin without access (DRT-1231)
on a scan input or scan enable that no change had touched, and took the pass again. The stage was then tried
accepting markers that name no changed net, with ``-droute_end_iter 1``, on which the router ran two passes,
and it stopped on those 111. The flow keeps that acceptance as an option of the shared route, which the patch
stage does not use.

Tried on the top
~~~~~~~~~~~~~~~~

``flow/clock_repair.tcl`` can judge the port registers' skew at several corners, each against its own mean,
when a level sets ``port_skew_corners``. On the thirteenth pass's routed top, judged at SS and FF on its
extraction, the worst port register was 67.4 ps from the mean (``u_mgmt.config_offered_q[2]_reg``), where the
latest arrivals alone read 50.8 ps.

The tree stage of the top, run again on the rebuild's placement with SS and FF judged, first padded the
registers beside the root gates with two buffers each for their FF arrival, and on the first global routes
they were 63 to 76 ps late at SS (worst port register 88.5 ps from the mean), which the global-route stage
chased with 22 leaf moves and more pads. Early registers are now chosen and padded on the latest arrivals
alone, and only late leaves are judged at each corner. Run again, the tree stage hung the request-ready
leaf from the register tree's first net (``clknet_0_clk_top_regs``) and the first global routes read the port registers within 29.1 ps of their mean
at SS and FF. The rebuild of c85f794 had read the same 29.1 ps at SS on its global routes and 62.3 ps at FF at
sign-off, so the global routes do not show this miss, and neither stage was kept for the top.

Phase 1 on the rebuild's routed top (a dry run, nothing written) moved ``u_mgmt.underflow_q[6]_reg`` to
``clknet_leaf_27_clk_top_regs``, with its clock slew margin from -10.0 to +28.0 ps and hold into it at 9.9 ps
over its margin, and found no leaf within 40 um (nor within 100 um) that brought the four
``u_mgmt.config_offered_q`` registers nearer the mean: every leaf there hangs from the same net round the filter.

What this pass leaves for the next
----------------------------------

- The filter's credit registers: the chosen moves and buffer removals close setup and hold on the
  extraction, and need a route that ends clean. Made before detailed routing (at the end of the global-route
  stage, on its estimate), they would be routed with every other net, at the cost of the filter's detailed
  route (1 h 42 min alone).
- The top's request-ready registers: their clock crosses 299.5 um of wire round the filter. A leaf driven
  through repeaters along that way, or a branch that reaches the west edge past the filter's north or south
  end, would make the path cell-dominated like the others.
- The top's slow clock pin: the retiming stage's move of ``u_mgmt.underflow_q[6]_reg`` needs the same clean
  route.

What was run and what was not
-----------------------------

Run: sign-off's reports of the thirteenth pass were read; the filter's ECO stage and the retiming stage's
phase 1 on copies of the rebuild's databases, with the changed nets routed three times (an earlier version
with 11 changed nets stopped by hand in its second pass, the version above stopped by hand in its third
pass, and the accepting version stopped by the stage on 111 markers after two passes); five router trials on
unchanged filter databases, stopped by hand by 70% of their first pass (one, on the fill stage's database,
at 20% before any marker); the top's tree stage twice and its global-route stage twice on the rebuild's
placement, each global route stopped after its first balancing; phase 1 dry runs on the routed filter and top,
and phase 2 on the filter up to its repair (12 hold buffers, nothing written). Not run: sign-off of any level,
a rebuild of the top, and ``make signoff``.
