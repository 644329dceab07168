Sixteenth pass: the top repaired against the partitions' budgets, and every level rebuilt
=========================================================================================

The fifteenth pass's build met each level's sign-off, but flat timing across the levels failed hold at FF
(-5.9 ps in both modes, from ``u_slice2/tot_data[161]_reg`` into the counting tree) and 30 budget items,
the worst a minimum output delay of -83.6 ps that ``u_slice2``'s ``tot_data`` needed at SS against its
budget of -3. The top met hold on those paths in its own stages only by the hold that the slices' present
outputs keep beyond their budget: timed against the partitions' own views, the top's repairs had no reason
to add more. This pass makes the top's stages from the clock tree on repair against the partitions' budgets,
and rebuilds every level from a clean build folder with ``make``.

Budget views
------------

``flow/budget_view.py`` writes two budget views of each partition at SS and at FF from its timing view,
the mean register latency that its views record (``build/LEVEL/views/LEVEL_CORNER.latency``), its
functional constraints and the top's. Counted from the partition's clock pin plus that mean, which is the
point that the partition's constraints budget every port against:

- an output's clock-to-output arc is, on the late side ("max"), the latest time that the partition's own
  setup check lets the output leave (period - 25 ps setup uncertainty - the 775 ps maximum output delay =
  200 ps) plus 3 ps, and, on the early side ("min"), the earliest time that its own hold check lets it
  change (8 ps hold uncertainty - the -3 ps minimum output delay = 11 ps) less 5 ps;
- an input's setup check asks it to arrive by the 775 ps maximum input delay less 3 ps, and its hold check
  no earlier than the minimum input delay of the registered inputs (slice 20 ps, filter 10 ps) plus 5 ps,
  each after the top's own uncertainty, which the top adds to every check. The scan inputs are held to the
  same minimum, since the project's flat timing judges them against it.

The top derates every cell delay by 0.95 and 1.05, these arcs too, so the delay arcs are written divided by
those derates; checks are not derated. The output transitions, the clock pin's arcs and the pins'
capacitances are the partition's own. ``flow/tru.tcl`` reads the budget views in place of the partition's
timing view (``read_liberty -min`` and ``-max``) in the tree, global-route, ECO, patch and retiming stages at
SS and FF; the typical corner, the final stage and the hand-off views keep the partitions' own views, as
sign-off does. ``.ci/run`` writes the budget views of the committed slice view and checks their values, and
sees the writer refuse a view with an arc of a kind that no budget covers.

The slice's budget views, from the latencies of this pass's rebuild (equal to the committed views'):

.. list-table::
   :header-rows: 1

   * - corner
     - mean register latency
     - outputs, early and late side
     - input setup and hold checks
   * - SS
     - 346.75 ps
     - 352.75 and 549.75 ps after the clock pin (371.32 and 523.57 ps as written)
     - -143.75 and 363.75 ps
   * - FF
     - 214.18 ps
     - 220.18 and 417.18 ps (231.77 and 397.31 ps as written)
     - -11.18 and 231.18 ps

Against the slice's own FF view these are strict: its ``tot_data`` outputs leave 271 to 280 ps after the
clock pin there, 57 ps after the mean, and its ``dsp0_data`` inputs ask for hold 186 to 195 ps after it, so
the top must now hold every output path as if the slice launched 51 ps earlier than it does, and every input
path 36 to 45 ps longer.

Trial on the committed views (sixteenth-1)
------------------------------------------

Before the partitions were routed, the top's stages ran through global routing in a scratch folder, against
the committed views with mean latencies taken from this pass's slice (346.8 and 214.2 ps) and, for the filter,
from the middle of its views' earliest and latest clock tree paths (374 ps at SS, 231 ps at FF), on 4 threads.
Its placement therefore differs from the recorded top's, and its figures judge the flow, not a layout:

- the tree stage's hold repair inserted 4,635 buffers on 2,687 endpoints (the thirteenth and fifteenth passes'
  stage about 2,400). Traced back through the hold buffers, 970 start at ``u_slice3``'s outputs, 649 at
  ``u_filter``'s, 498 at ``u_slice1``'s, 265 at ``u_slice2``'s and 124 at ``u_slice0``'s, and 364 end at
  ``u_filter``'s inputs; the stage ended at setup -10.6 ps at SS, on ``req2_valid`` into
  ``u_clock.lane_wake_q[3]_reg``, the path from the request pins to a root gate's enable;
- global routing: no overflow on the first route (18.57% of the capacity), and the stage ended at setup
  -20.5 ps on the same path, hold -0.2 ps, and 3 pins over their slew limits, with 280 more hold buffers. Its
  worst path before repair (-233.0 ps) ran from a counting-tree register that this placement left far from
  its logic, through a lone leaf copy 193 ps behind its driver;
- the detailed route was stopped in its first iteration, to leave the cores to the filter's route.

The rebuild (sixteenth-2)
-------------------------

Every level was built from an empty build folder with ``make`` at 7d8dde8's flow (afb3694 adds only a CI
check), the slice on 4 threads and the filter on 10 side by side, the top after them on 14.

The slice's views equal the committed ones byte for byte, as in every rebuild since the thirteenth pass,
and its sign-off at afb3694 reads **SIGNOFF PASS** (29 passed): setup +12.8 ps, hold +3.4 ps, the same
figures. Its detailed route took 91 min 38 s on 4 threads, beside the filter's route and, for part of the
time, the trial's.

The filter's detailed route took 3 h 41 min on 10 threads (13,294 s; 11,335, 2,686, 2,051, 105 and 6
violations after its first five iterations), beside the slice's route and, for half an hour, the trial's. Its
retiming moved one credit register's clock pin (``g_dispatch[7].u_dispatch.credit_q_reg``, setup from its
input -19.6 to +9.3 ps) and took one hold buffer off; the held route cleared in two rounds. Its abstract equals
the committed one, but its timing views do not: this machine's build of the filter is another draw than the
fifteenth pass's (cell area 5,376.9 um2 against 5,377.2), and its views are committed with this record.

Sign-off of the filter on this build before its views were committed read every check but ``rebuilt``, which
compared the fifteenth pass's views, passing: 27 passed; setup +1.6 ps at SS (``dsp2_credit`` into
``g_dispatch[2].u_dispatch.credit_q_reg``), hold +3.1 ps, port registers within 36.2, 26.7 and 21.6 ps of
their mean at SS, TT and FF, clock pins under 38.1 ps of slew at TT, signals under 278.7 ps at SS, mutants 28
of 30 and 16 of 20, coverage 100% and 100%.

The top's tree stage against the budget views stopped with RSZ-0060: its hold repair met its cap of 20% of
the instances at 5,879 buffers, 11.6 ps short of its 10 ps hold margin (TNS -1,916 ps), with the worst
endpoint ``u_tree.g_slice[3].g_context[5].entry[21]_reg/D``, on a path from a slice's outputs into the
counting tree. The top's hold repairs now also use the kit's RVT hold cells HB1xp67 to HB4xp67, which give
HB4xp67 about twice a BUFx2's delay at SS and which the platform's list of cells not to use bars with every
weak cell (2ef335a, ``flow/tru.tcl``). The top was started again from its synthesis, since its settings file is
an input of every stage.

RESULTS
