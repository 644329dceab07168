Thirteenth pass: allocations learned from the filter, and a grant path with room for the wake
==============================================================================================

This pass mended two faults of the frozen RTL (D1 and D2 of the design review), in the filter and the
top, rebuilt both from a clean clone of commit c85f794, and signed off every level on that build. The
slice's RTL, flow and views are unchanged.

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
