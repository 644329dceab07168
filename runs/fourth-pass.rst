Fourth pass: the top routed, registered merge arbitration, root gate enables, routed ECO
=========================================================================================

Top placement and global route
------------------------------

The third pass left gated clock branches of the counting tree across the die. Their registers had
been placed in the 11 um channels above and below the filter, beside the slices' report pins, where
the filter's and the slices' nets already run. ``flow/tru.tcl`` now puts a soft blockage over the
filter's whole column (the strip west of it and both channels), so that global placement keeps the
top's logic east of the filter and only port and repair buffers are legalized there.

.. list-table::
   :header-rows: 1

   * - trial on the third pass's RTL (4 threads)
     - west strip blocked (third pass)
     - filter column blocked
   * - placement, SS, ideal clock
     - -347.7 ps
     - -162.3 ps
   * - tree stage
     - -0.7 ps
     - +11.2 ps
   * - global route
     - 0 overflows in 12 min 55 s
     - 0 overflows in 2 min 56 s
   * - routed estimate before repair
     - -1,314 ps setup, -735 ps hold
     - -187.4 ps setup
   * - global-route stage after repair
     - not reached
     - -21.4 ps setup, +1.4 ps hold

The longest clock net of the counting tree (``clknet_1_0_0__18224_``, 654 um of guides in a 276 um
box) is gone with its registers' move.

Response merge
--------------

The merge lane's arbitration into the response registers was the top's worst placed path (-347.7
ps). Three RTL changes remove it:

- Every slice result and filter response is queued, so only registers feed the arbiter and the
  select. The grant response takes 11 cycles (10 before, the specification's limit is 11).
- The arbiter grants each source with one AND-OR of the requests and a mask of the sources ahead of
  it, in place of a chain through the lower sources. An exhaustive comparison over all 2^18 request
  and mask values found no difference from the old arbiter. At SS without wire load the response path
  arrives at 582.4 ps (736.2 ps with the chain).
- A skid register beside each lane's output register takes ``rspN_ready`` out of the arbitration.
  The lane fires only while the skid register is empty, a fired entry goes to the output register
  when that is empty or being taken and to the skid register otherwise, so the pops and credits
  depend only on registers and the uncontended grant latency stays 11. ``tru_context`` registers the
  delivered kill accept, so a context is acknowledged one cycle after the transfer, within the
  interface's 24-cycle bound. ``rspN_ready`` (400 ps input delay at the west edge, 150 um from the
  lanes' logic) had reached the queue counts through six gates at -100.1 ps.

The bench figures are unchanged apart from the grant latency: completion latency 12 cycles and 4.00
updates per cycle in all three workloads. The bench now checks the merge's round-robin order on
lanes backed up from four subsets of sources, from the third response after the backup (the output
and skid registers hold two responses chosen as they arrived).

Root gate enables
-----------------

The root gates are clocked from the root, and the top's registers are balanced to the partitions'
register arrival (about 500 ps at SS), so a gate's enable has about 270 ps from its registers.
Global placement had put the lane wake registers at the west edge beside the request pins that feed
them, 150 um from the gates, and the global-route stage read -144.5 ps there with three wire
repeaters on the path. Before timing-driven placement the flow now moves every register and gate
that reaches only one root gate's enable onto that gate and holds it there while the placer runs
again (``place: 22 cells of u_clock.g_slice\[0\].u_gate.u_cell's enable moved onto it, 15 of them
registers``, 15 cells for the filter's gate).

The lanes' ready was the filter gate's enable itself, which ORs registers from across the band, and
reached the west pins 195 ps late on the route estimate. It now comes from a register that is set
only when the gate is sure to be open in the next cycle (a reason now, a lane valid now, or more than
one cycle of linger left), and reset sets it, since reset loads the linger count. The idle run still
sees the first message after idle accepted one cycle after it is offered.

Placement figures
-----------------

``flow/place.tcl`` reported placement timing with the repair's estimate from before legalizing. It
now estimates the wires again first. On one database the old report read -15 ps where a fresh
estimate gave -134 ps, and -100.1 ps where it gave -89.4 ps. The partitions' placements were rerun
with the change and came out byte-identical, so nothing after them was rebuilt.

With every change above, the top's placement reads -150.2 ps at SS with an ideal clock (TNS -390.6
ps), all of it on the four paths from the request pins into the lane wake registers, which now sit
at the root gates 150 um away. The tree stage meets setup with propagated clocks (+1.1 ps). The
specification's placement bar of -50 ps is therefore still missed at the top on these paths.

.. image:: images/tru_place.png
   :alt: top placement: the top's logic east of the filter, the filter's column left to port buffers

Detailed routing trial
----------------------

A trial of the top on the third pass's RTL with the filter column blocked was routed in detail on 4
threads: 1 h 03 min, 11,507 violations after the first pass, 1 after the third, and still one
after 57 passes (peak memory 17.3 GB). The one marker is a short on M6 at the filter's east edge,
between the filter's M6 obstruction and the net to ``frs3_data[19]``, a filter pin on M4 at
x = 151.8 um, y = 87.36 um::

    violation type: Short
        srcs: inst:u_filter net:net5774
        bbox = (151.7970, 87.3600) - (151.9200, 87.3920) on Layer M6

The top's route stage now removes the wires of the nets that its markers name and routes them again
from their guides, up to two rounds. Run on the trial's routed database in a new session, that rerun
stopped on ``[ERROR DRT-1231] Pin u_merge.g_lane\[2\].u_lane.g_pipe\[3\].entries\[105\]_reg/SE does
not have access point``, a net that was not touched, as the tool notes describe. The hook therefore
removes that net's wire too and starts again, up to six times.

Partitions: routed ECO stage
----------------------------

A stage ``5_4_eco`` now runs between fill and the final stage at every level. It times the routed
database with the fill stage's extraction at SS, FF and TT, moves any clock sink over 58 ps at TT to
the nearest leaf of the same tree with room, and then repairs slew with a 10% margin and routes the
block again whole on its guides. When no clock sink needs moving, it swaps the drivers of slow
signal nets to SLVT, which leaves every wire in place. Routing only the changed nets did not
converge on a reloaded database: extraction drops the wires' patches from the database that it
runs on (556,352 markers in an earlier attempt), and without extraction the rerun stopped on
DRT-1231 after its second pass.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tru_slice``
     - ``tru_filter``
   * - ECO action
     - one clock sink moved to a leaf 15.9 um nearer, 2 buffers, every net routed again (39 min, 0 markers)
     - 7 drivers swapped to SLVT, no wire changed (157 s)
   * - clock sink slew at TT (limit 60 ps)
     - 57.7 ps (61.09 ps before)
     - 41.0 ps
   * - signal slew at SS (limit 320 ps)
     - 280.3 ps
     - 320.3 ps at 1 pin (348.9 ps at 19 before)
   * - sign-off setup and hold
     - 15.9 ps, 1.5 ps
     - 5.3 ps, 1.0 ps
   * - sign-off verdict
     - SIGNOFF OPEN, 26 passed, rtl open
     - SIGNOFF OPEN, 25 passed, electrical open

The filter's last pin sits on a wire whose BUFx5 driver already has 73 ps at its output, so only a
buffer, and with it a whole reroute of the filter (2.2 to 4.3 hours), would clear it.

.. image:: images/tru_slice_final.png
   :alt: routed slice after the ECO stage

Bench and mutants
-----------------

Two bench checks were added from the specification. The collisions run backs up every lane from
four subsets of its sources and checks three rounds of the round-robin order, which catches the
arbiter whose next mask takes the requests below as all ones (the only survivor of the new
arbiter). The idle run drives lanes with valid low and messages of every opcode and slice on their
pins, and checks through the SRAM models' clock counts that every slice clock stops within 20
cycles of the last transfer, stays stopped while idle, and runs again for exactly the slices that
a message names. The filter holds no SRAM, so its clock is not probed, and the idle run says so.
The top's draw is now 30 of 30 and 20 of 20 (29 and 18 before), the slice's 26 of 30 and 18 of 20.

Top, routed
-----------

The top was built by ``make`` at 0e21315 on the partitions' ECO views, on 4 threads. Its floorplan
came out identical with the new views, so the placement was kept by content and redone only once
the placement stage depended on the views (the partitions' placements were byte-identical too).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement, SS, ideal clock
     - -150.2 ps, TNS -390.6 ps
   * - tree
     - +1.1 ps; registers at SS 500.8 ps mean, spread 109.2 ps; 1,068 tree buffers
   * - global route
     - 0 overflows; estimate -82.9 ps before repair, +25.0 ps after
   * - detailed route
     - 11,153 violations after the first pass, 0 markers, 57 min 12 s
   * - routed database, fill stage's extraction
     - setup +13.8 ps (SS), hold -10.9 ps (FF); 335 pins over 320 ps at SS (worst 714.3 ps at
       ``u_slice2/cfg_data[22]``); 21 of 7,425 clock sinks over 60 ps at TT (worst 84.7 ps)

The signal slew misses are on the long nets from the top's logic to the slices' pins, which the
global-route stage had repaired on its estimate. The ECO stage moved 7 clock sinks to nearer leaves,
added 76 buffers, resized 22 cells and is routing the top again whole.

Top sign-off run
----------------

The ECO stage's reroute of the top had not finished when this record was written, so the top's
whole sign-off run was made on its routed database without the ECO stage: the fill stage's database
taken through the final stage and GDS streaming in a scratch build at 0e21315 (``signoff run
signoff/tru.toml -j 4 --record``, 69 min, most of it drc and mutants).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - verdict
     - SIGNOFF FAIL, 23 passed
   * - drc, lvs, routing, grid, ir, power, equiv, rtl, gatesim, bench, mutants, coverage
     - pass (drc on 137 of the die's 682 windows)
   * - slack
     - setup -8.3 ps at SS (``rsp0_ready`` to ``rsp0_msg[5]_reg/D``, 13 of 15,999 endpoints), hold
       -2.2 ps at FF (one endpoint)
   * - clocks
     - slew 84.7 ps at 21 of 7,420 sinks at TT, port register skew 79.4 ps at 4 of 276 (management)
   * - electrical
     - 61 pins over 320 ps at SS, worst 465.8 ps
   * - structure, crossings
     - 142 constant outputs, 26 unread inputs and 20 scan-input crossings unlisted; they are now
       listed with their reasons, and both checks pass on the same database
   * - levels
     - the scratch build streamed the partitions' GDS again, so no partition run had judged those
       files; in the main build the partitions' own runs judged theirs

.. image:: images/tru_final.png
   :alt: routed top before its ECO stage, filled rows, top routes on M5 to M7 over the slices

Flat timing on the final netlists of every level (the top's without the ECO stage; ``python3
scripts/flat_timing.py --stage 6_final``) reads +5.3 ps setup and +8.3 ps hold at SS, +172.3 ps and
-3.4 ps (TNS -65.9 ps) at FF, and -2.2 ps hold in shift at FF. The partitions' minimum input and
output delays (20 and 0 ps) are not met in the flat design: the filter's earliest input arrives at
-6.8 ps (``req3_msg``) and the slices' outputs need minimum output delays down to -74.9 ps
(``tot_data``), so 27 budget items fail. The script's pattern for the minimum input delay was
brought up to the constraints, which now give registered and scan inputs their own minimum.

Not run: the project's scan, reset and idle-power checks on the final netlists, and the sign-off run
of the top after its ECO stage. The RTL is not declared frozen, since the top's sign-off is not clean
yet; no RTL change since 6cd6c4a was asked for by these runs.
