Thirteenth pass: allocations learned from the filter, and a grant path with room for the wake
==============================================================================================

This pass mended two faults of the frozen RTL (D1 and D2 of the design review), in the filter and the
top, rebuilt every level from a clean clone of commit c85f794, and ran the sign-off of every level on that
build: the slice reads SIGNOFF PASS, and the filter and the top read SIGNOFF OPEN. The slice's RTL, flow and
views are unchanged.

A kill's context read free while its accept waited behind a held lane
---------------------------------------------------------------------

The top's context states took an allocation from the merge's capture registers of the ``frsN_`` ports,
so they learned of it only when the kill's accept response reached the merge. The filter sends a lane's
responses to the merge against that lane's four credits, so with ``rsp3_ready`` low and six refusals
queued ahead, the accept waited in the filter's own response queue. Until lane 3 moved, ``CTX_STATE``
read the context free, and the context could not complete, since a drain needs it active. STATUS[1] was
ended the same way, by the CONFIG's response reaching the merge.

The filter now sends ``sts_allocated`` (one bit per context) and ``sts_configured`` in the cycle after it
queues a kill's accept or a CONFIG's response, from registers, and the top captures both in the next
cycle, only in a cycle after the filter's gate was open, so that a pulse held by a stopped clock counts
once. The context states toggle their generation on that capture, and STATUS[1]'s count of pending
configurations falls on it. The delivered-accept register, which holds a freed context until its accept
has left, is unchanged.

The first grant after an idle period answered in cycle 12 of its offer
----------------------------------------------------------------------

The filter's root gate opens one cycle after a lane valid, from a register, because a valid from the
pins reached the gate 249 ps after its clock edge at the first top placement. Every ``reqN_ready`` is low
while that gate is closed, so the first grant after an idle period is accepted one cycle after it is
offered. The grant path had no cycle to spare for this: the register that captures slice results at the
top (cycle 8) had taken the plan's one cycle of margin, and every result was written into its merge queue
before the lane arbiter saw it, so an awake grant was answered in cycle 11 and the first grant after idle
in cycle 12 of its offer. The bench counted from acceptance and read 11.

A slice result that finds its merge queue empty now bids for its lane from its capture register in the
cycle it arrives. It is still written into the queue, which steps both pointers when the entry is sent at
once, so the queue's pointers and count change on registers alone, as before. The arbiter and the
response select still start from registers. The filter's wake is unchanged.

A kill accepted after a CONFIG
------------------------------

A kill on a higher lane in a CONFIG's own cycle, or accepted in the cycle after it (``reqN_ready`` comes
from a register, so a message is still accepted then), waits for the configuration's write before its
response is queued: the first in the decode registers, the second in its lane register, since the lanes
hold while a configuration is pending. Its context then reads free until shortly after the CONFIG's
response. The bench reads ``CTX_STATE`` in every cycle after such kills, on open lanes::

    FIGURE kill_active_cycles 4
    FIGURE config_kill_active_cycles 13
    FIGURE config_kill_active_after_response_cycles -1
    FIGURE config_next_kill_active_cycles 13
    FIGURE config_next_kill_active_after_response_cycles 0

The last figure of each pair counts from the cycle in which the CONFIG's ``rsp0_valid`` rose. A scratch
commit that reported each allocation from the filter's context table, at decode, read 3, 3, -11, 12
and -1: the kill in the CONFIG's own cycle then showed early, and the kill in the next cycle did not,
because it is not decoded before the write. It would have restarted the filter's build for one of the
two cases, and was not kept. The interface states both cases: a read accepted within 4 cycles after the
CONFIG's response is queued may still show such a kill's context free.

The bench before and after
--------------------------

The bench now counts each grant from the first cycle in which it is offered, checks every lane and pipe
after 40 idle cycles against 11 cycles, and, in its collisions run, holds ``rsp3_ready`` low behind
refusals and reads ``CTX_STATE``, the completion and STATUS[1]. On the RTL before c85f794 the latency run
failed 33 checks and the collisions run 12, among them::

    grant on lane 0 to slice 0 pipe 0 after 40 idle cycles: rsp0_valid in cycle 12 counted from the
      first cycle of req0_valid, limit 11
    CTX_STATE reads 0000000c 103 cycles after a kill on held lane 3 took context 0, expected it active
    no completion of context 0 (pages 1216..1256) within 60 cycles of the release that drained it, with
      its kill response behind 6 refusals on held lane 3, limit 14
    STATUS[1] reads 1 in 31 reads accepted 17 to 47 cycles after a CONFIG on held lane 3 (first 17
      cycles after it), though its response is queued within 14 cycles

.. list-table::
   :header-rows: 1

   * - figure
     - before c85f794
     - c85f794
   * - ``grant_latency_cycles``, from the offer
     - 12 (latency run failed)
     - 11
   * - grant latency from acceptance, awake unit
     - 11
     - 10
   * - ``completion_latency_cycles``
     - 12
     - 12
   * - ``updates_per_cycle``, two-lane and grants-only rates
     - 4.00, 4.00, 4.00
     - 4.00, 4.00, 4.00
   * - collisions run
     - 12 errors
     - pass

``signoff run --only lock,design,bench,mutants,coverage`` passed at every level on the merged bench
(commit e6c0a06), with 30 of 30 and 20 of 20 mutants caught at ``tru``, 28 of 30 and 16 of 20 at
``tru_filter`` and 26 of 30 and 18 of 20 at ``tru_slice``. The partitions' survivors are those listed in
``runs/mutants.rst``.

A trial placement of the top
----------------------------

Before the filter was routed, the top was placed in a scratch folder against a timing view written from
the new filter's placement (``flow/abstract.tcl`` with ``STAGE=3_place``) and the committed slice views,
to see the new path from a queue's ``available`` register through the arbiter to the output register::

    timing 3_1_global: WNS -33.0 ps, TNS -40.7 ps
    place: setup WNS 3.2 ps after repair
    timing 3_place: WNS 0.6 ps, TNS 0.0 ps

The eleventh pass's top placement read -6.5 ps. The path through a bypassing result, from
``u_merge.g_lane[1].u_lane.g_pipe[0].u_queue.available_reg`` to ``rsp1_msg[44]_reg``, kept 12 ps.

The rebuild of c85f794
----------------------

The filter and the top were rebuilt with ``make -j2 all`` from a clean clone of commit c85f794 on an empty
build folder, from 12:07 UTC, and signed off from later commits on that build folder. Those commits add only
the bench's new checks, documents, the committed views, the pending rows and the recorded figures, none of
which is an input of a layout stage. The slice was rebuilt too, and its views equal the committed ones byte for
byte. The machine ran CI and the function checks beside the partitions' routes, which slowed the filter's
detailed route to 2 h 7 min (1 h 42 min alone in the release run of 178f080).

The slice
~~~~~~~~~

``signoff run signoff/tru_slice.toml`` at 5998008 read ``SIGNOFF PASS tru_slice: 29 passed``. The first run,
at ac975d4, failed only ``record``, since the bench's five new figures were not yet in ``runs/signoff.csv``;
``signoff run --only bench --record`` at every level added them.

The filter
~~~~~~~~~~

The filter met timing in its own flow (``timing 6_final: WNS 6.9 ps``) and failed sign-off at its boundary
registers (``signoff run signoff/tru_filter.toml --record`` at f3fd508)::

    FAIL  slack        27 of 30 items passed
      fail setup/func/SS: -0.010021 ns (at least 0), ctx_free[1] to free_q[1]_reg/D; 7 of 15207 endpoints miss, by 0.03897 ns in all
      fail hold/func/FF: -0.006723 ns (at least 0), dsp3_credit to g_dispatch[3].u_dispatch.credit_q_reg/D; 8 of 15211 endpoints miss, by 0.02467 ns in all
      fail hold/shift/FF: -0.006719 ns (at least 0), dsp3_credit to g_dispatch[3].u_dispatch.credit_q_reg/D; 8 of 15211 endpoints miss, by 0.02467 ns in all
    FAIL  clocks       9 of 10 items passed
      fail port_skew/func/SS/clk: 0.057801 ns (at most 0.05), g_dispatch[5].u_dispatch.credit_q_reg/CLK at 0.4338, mean 0.376; 1 of 1004 port registers over
    SIGNOFF FAIL tru_filter (not signed off): 25 passed; failed: slack, clocks

Every miss is at a boundary register. The worst setup path runs from ``ctx_free[1]`` through its input
buffer, five hold buffers and an AND into ``free_q[1]_reg``, on a leaf 12 ps before the mean arrival that the budgets count from.
The hold misses end at the dispatch credit registers, on leaves after the mean. The earlier builds of the same
flow on the RTL before c85f794 passed (setup +0.46 ps, hold +1.5 ps, port registers within 32.1 ps). The nine
new boundary flops moved the placement and the tree, and the partitions' flow, unlike the top's, neither
balances its port registers nor budgets its ports again on the routed extraction. Its routed stage, timed
against the placement's mean arrival, read setup +6.9 ps and hold -15.8 ps, and it does not repair hold.

The top's routed repair (``eco_timing_repair``, ``eco_reroute`` 0 and ``eco_rebudget``) was tried on a copy of
the filter's filled database in a scratch folder. Budgeted at the routed mean arrival (394.6 ps), the stage
read setup -24.7 ps, hold -7.4 ps and port registers 54.2 ps from their mean. Its hold swaps, two leaf swaps and
853 setup swaps left sign-off's ``--only slack,clocks`` at::

    FAIL  slack        29 of 30 items passed
      fail setup/func/SS: -0.020488 ns (at least 0), dsp2_credit to g_dispatch[2].u_dispatch.credit_q_reg/D; 4 of 15207 endpoints miss, by 0.06876 ns in all
    PASS  clocks       10 of 10 items passed

Hold and skew were met there, and the dispatch credit inputs, each through three hold buffers (25 ps each in
RVT at SS), missed setup. The swaps leave alone a cell with less than 15 ps of hold slack at its output. With
that guard at 5 ps the same stage swapped 897 cells and then 77 back for hold, and sign-off read setup
-16.5 ps (``dsp3_credit`` to ``g_dispatch[3].u_dispatch.credit_q_reg``, 5 endpoints, 60.1 ps in all). Threshold
swaps alone do not close these inputs: each needs one hold buffer fewer, which is a change of placement and
routing.
Any change of the filter's layout changes its views, which the top's floorplan, placement and tree stages
read, so the top would be built again after it. The misses stand on the pending list.

The top
~~~~~~~

The top's stages took 55 min. Its flow read ``timing 6_final: WNS 24.5 ps``, and its routed stage saw one
clock pin at 69.5 ps at TT and, after one leaf swap, its port registers 50.8 ps from their mean at SS.
``signoff run signoff/tru.toml -j 12 --record`` at 23dc3d2, with those misses on the pending list, read::

    FAIL  clocks       6 of 10 items passed   (on the pending list)
      fail slew/func/TT: 69.457 ps (at most 60), u_mgmt.underflow_q[6]_reg/CLK; 1 of 7427 pins over
      fail port_skew/func/TT/clk: 0.054505 ns (at most 0.05), u_mgmt.config_offered_q[2]_reg/CLK at 0.4178, mean 0.3633; 4 of 276 port registers over
      fail port_skew/func/FF/clk: 0.062278 ns (at most 0.05), u_mgmt.config_offered_q[2]_reg/CLK at 0.3603, mean 0.298; 4 of 276 port registers over
    levels fail tru_filter | build/signoff/tru_filter/report.json says OPEN
    SIGNOFF OPEN tru (not signed off): 28 passed; open: clocks, levels; not applicable: frozen, antenna, faults, record

Both misses come from where the tree reaches two ``u_mgmt`` registers in the final database:

- ``u_mgmt.config_offered_q[2]_reg`` sits at (3.7, 50.8) um by the request pins, on the leaf
  ``clkbuf_leaf_42_clk_top_regs`` (already SLVT, from the routed stage's swap), 150 um west of the root
  gates. The wire from the root dominates its delay and falls less from SS to FF than the cell-dominated
  branches to the other port registers, so it lies 42.6 ps after the mean at SS, 54.5 ps at TT and 62.3 ps
  at FF, which is the cause of the flat budget misses too.
- ``u_mgmt.underflow_q[6]_reg`` at (245.9, 69.4) um hangs directly from ``clknet_2_1_0_clk_top_regs``, a
  branch net of nine pins that spans 90 um from its BUFx12f driver at (171.2, 94.5) um, and its clock pin
  reads 69.5 ps at TT.

An earlier run of the same build, at 3e20383 and without the top's rows, was stopped after LVS once its
clocks check had failed, and was run again with them. The run took 22 min on 12 cores; DRC, which took
1 h 26 min on 4 cores in the release run of 178f080, took most of it.

.. list-table::
   :header-rows: 1

   * - figure
     - release run of 178f080
     - rebuild of c85f794
   * - top setup, SS (both modes)
     - +21.3 ps
     - +28.5 ps
   * - top hold, FF (both modes)
     - +4.5 ps
     - +0.7 ps
   * - top port registers from their mean, SS / TT / FF
     - 42.8 / 46.4 / 48.7 ps
     - 42.6 / 54.5 / 62.3 ps
   * - top clock pin slew, TT
     - 43.8 ps
     - 69.5 ps
   * - top insertion delay, SS / TT / FF
     - 466.1 / 351.2 / 286.4 ps
     - 477.9 / 363.3 / 298.0 ps
   * - top grid drop, worse rail
     - 1.961%
     - 1.094% (VSS)
   * - filter setup SS / hold FF / port registers SS
     - +0.46 / +1.5 / 32.1 ps
     - -10.0 / -6.7 / 57.8 ps
   * - placed cells by the levels check
     - 99,629
     - 101,511
   * - idle standard-cell power
     - 10.1%
     - 10.4% (4.398 over 42.427 mW)
   * - flat timing: setup SS / hold FF / budget items
     - +17.0 / -9.6 (shift) / 25
     - +17.0 / -5.9 (both modes) / 28

The project's checks (``make signoff-checks`` at 23dc3d2 on the same build folder) passed SLVT share (slice
1.0%, filter 2.6%, top 1.2%), outline, channels, starting utilization, scan shift (27,133 flops on 24
chains), four-state reset and idle power, and failed flat timing: hold -5.9 ps at FF in both modes, from
``u_slice2/tot_data[161]_reg`` into the counting tree, and 28 budget items, the worst a slice output that
needs -83.7 ps of minimum output delay against -3.

Two of the project's bad inputs no longer made their checks fail on this build, and were changed:

- the reset check's unreset merge queue is a patch applied at fixed lines, and the queue's read pointer
  comment had grown by three lines, so the check stopped with ``cannot run``; the patch was moved to the new
  lines;
- the flat timing check's long dispatch routes into ``u_slice3`` were three times as long as built, which took
  the slice's latest input to 555.0 ps here, within 775, because the rebuilt top buffers those routes beside
  the slice; five times takes it to 1,162.8 ps.

``make sim-cases`` at f7ef5cc and ``make physical-cases`` at 61705ef then saw every check fail on its bad
input.

Each stage's wall time
~~~~~~~~~~~~~~~~~~~~~~

Generated by scripts/stage_times.py from each level's runtimes.txt; a stage that ran more than once
is given with each run, and a stage that ended with an exit code other than 0 is marked with it.

.. list-table::
   :header-rows: 1

   * - stage
     - ``tru_slice``
     - ``tru_filter``
     - ``tru``
   * - 1_synth
     - 0 min 17 s
     - 0 min 39 s
     - 0 min 27 s
   * - 2_1_floorplan
     - 0 min 12 s
     - 0 min 14 s
     - 0 min 08 s
   * - 2_2_pdn
     - 0 min 29 s
     - 0 min 38 s
     - 0 min 50 s
   * - 3_place
     - 1 min 45 s
     - 5 min 12 s
     - 3 min 42 s
   * - 4_cts
     - 2 min 13 s
     - 7 min 24 s
     - 3 min 16 s
   * - 5_1_grt
     - 7 min 09 s
     - 15 min 55 s
     - 12 min 48 s
   * - 5_2_route
     - 60 min 37 s
     - 127 min 26 s
     - 20 min 49 s
   * - 5_3_fill
     - 0 min 13 s
     - 0 min 22 s
     - 0 min 21 s
   * - 5_4_eco
     - 1 min 40 s
     - 2 min 37 s
     - 2 min 09 s
   * - 5_5_patch
     - 1 min 04 s
     - 1 min 20 s
     - 1 min 11 s
   * - 6_final
     - 0 min 38 s
     - 1 min 01 s
     - 0 min 50 s
   * - 6_gds
     - 0 min 09 s
     - 0 min 06 s
     - 0 min 17 s
   * - 7_views_SS
     - 0 min 53 s
     - 1 min 26 s
     - 1 min 11 s
   * - 7_views_TT
     - 0 min 43 s
     - 1 min 08 s
     - 1 min 07 s
   * - 7_views_FF
     - 0 min 39 s
     - 1 min 11 s
     - 1 min 06 s
   * - 7_sdc_func
     - 0 min 35 s
     - 0 min 35 s
     - 0 min 30 s
   * - 7_sdc_shift
     - 0 min 28 s
     - 0 min 34 s
     - 0 min 28 s
   * - 3_image
     - 0 min 05 s
     - 0 min 05 s
     - 0 min 04 s
   * - 6_image
     - 0 min 07 s
     - 0 min 08 s
     - 0 min 16 s
   * - all stages, one after another
     - 79 min 56 s
     - 168 min 01 s
     - 51 min 30 s

The sign-offs were run by hand, not by ``make signoff``: the slice's took 16 min (4 cores), the filter's 24 min
(4 cores), the top's 22 min (12 cores).

What was not run
~~~~~~~~~~~~~~~~

``make signoff`` as one run from a clean clone was not run this pass, since the views that its ``rebuilt``
check compares with are this build's and were committed after it. ``signoff run --release`` was not run, since
neither the filter nor the top reads SIGNOFF PASS. No repair of the filter's boundary or of the top's clock
misses was applied to the build: a change of the filter's layout rebuilds the top after it.
