=============
Design review
=============

The plan of the translation retirement unit was reviewed before design work, with only the
requirements and the plan to hand. The review worked concrete cases through the plan step by step
and kept only the faults that it could show with a failing case. It found thirteen (R1 to R13).
Six more (C1 to C6) were found in the same way when the interface was settled. Each is fixed in
*Translation retirement unit: specification* and *Translation retirement unit: interface* as they
now stand.

The review found these parts sound: the bypass set of the slice pipeline (a write sampled at the
end of S3 can meet only the operations one, two and three behind it, and all three are
forwarded), the area and utilization arithmetic of the floorplan, the grant and completion cycle
budgets, and the one-cycle add, saturate and select loop at SS.

In the last column, ``+test=NAME`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A drained context met the completion test again in every cycle until its completion was
       accepted, and one drain sent several completions. An old done flag could then complete a
       later kill that reused the context.
     - high
     - The top keeps a state per context and reports each allocation once. Kill markers, slice
       done flags and ``tot_`` carry a generation bit, and a context is not reallocated before
       its ``ctx_free`` pulse.
     - message model (``make model``), ``+test=collisions``
   * - R2
     - A pulse or credit sent into a partition whose root gate was closed was lost. A late
       ``ctx_free`` left its context allocated for good, and late result credits stopped a pipe
       after four isolated grants.
     - high
     - A partition is busy while it is owed a credit or holds an allocated context, and the top
       opens its gate in every cycle in which it drives a pulse or credit into it.
     - ``+test=idle``
   * - R3
     - A grant on lane 1 was compared only with ranges active before its cycle, so it was
       accepted inside a range killed on lane 0 in the same cycle and could be missed by the
       scan. A release on lane 1 lost its context mask bit, and the context never drained.
     - high
     - Decode also compares each lane's page with the kills on lower lanes of the same cycle.
     - message model, ``+test=collisions``
   * - R4
     - Every filter refusal left through one merge source at one a cycle. With eight kills of
       2,048 pages, two refusals a cycle were offered and the rate fell to about two updates a
       cycle.
     - medium
     - One filter response port and merge queue per lane (``frsN_``).
     - ``+test=workload``
   * - R5
     - Four releases in one cycle drained four contexts. At one completion a cycle the last two
       left after the 14-cycle limit.
     - medium
     - A completion carries a mask of contexts, and those that drain together leave in one
       message.
     - ``+test=latency``
   * - R6
     - With every root gate closed on an idle unit, an 8-cycle reset never reached the partition
       reset registers. Contexts, ranges and counts survived it, and the memory was not zeroed.
     - high
     - The top reset register and memory initialization open every root gate. The 8-cycle
       minimum covers the pin, both reset registers and the gate enable.
     - ``+test=reset``
   * - R7
     - A count with bad parity in a killed range was scanned as a wrong value. Read as 0 it
       completed the range while hosts still held the page. Read as 3 it kept the range from
       ever draining.
     - high
     - A scan or release that finds bad parity in an armed context's range marks the context
       failed, and the context completes with its failed bit once it is scanned.
     - ``+test=errors``
   * - R8
     - Ready and valid outputs stayed high for up to three cycles after ``rst_n`` was sampled
       low, so a message could be accepted and then lost in a partition under reset.
     - medium
     - The top reset register gates every top-level ready and valid output, from the cycle after
       ``rst_n`` is sampled low.
     - ``+test=reset``, four-state reset simulation
   * - R9
     - A late SRAM clock added to the macros' 50 ps input hold. At FF a flip-flop's clock to
       output of 27 to 35 ps fell short of the 58 ps needed, on 4,608 inputs in each slice.
     - high
     - The SRAM clock pins take an early tap, about 40 ps ahead of the pipeline registers at FF.
       The address and write paths are one register deep and keep setup slack for it.
     - slice clock-tree run (hold at FF on the macro pins, hold-buffer count)
   * - R10
     - One slice abstract placed twice in R0 put slice 1's clock pin about 140 um from the root
       gates, costing about 46 ps of the 50 ps skew budget at SS. The band's middle also lay
       inside the filter.
     - medium
     - Slices placed R0, MY, MX and R180 with the clock pin at the band-edge corner nearest the
       centre line. The filter is as wide as the west slice column and the root gates sit on the
       centre line.
     - top clock-tree run (partition clock pin arrivals), flat hold at FF
   * - R11
     - 784 lane pins did not fit on a 30 um band at one free track between pins, and the filter's
       west edge was nearly full.
     - medium
     - Only the 520 ``reqN_`` pins sit on the band's stretch of the west edge, on M2, M4 and M6.
       The 264 ``rspN_`` pins are north and south of it.
     - floorplan check in CI (pin sides and spacing)
   * - R12
     - The stall estimate counted FIFO entries inside the credit loop and ignored forced scan
       slots. The sustained rate then fell short of four.
     - medium
     - Dispatch queues of 16, scans that yield to a backlog (one slot in sixteen when the input
       FIFO holds more than two entries), and result queues per pipe and lane.
     - ``+test=workload``
   * - R13
     - A partition port delay of 0.75 ns left each partition 225 ps rather than 200, and clock OCV
       below the root gates had no share, which left about 5 ps of margin.
     - medium
     - 0.775 ns of input and output delay in the partition SDC, with 20 ps for clock OCV taken
       from the margin.
     - flat timing at SS and FF across all five partitions
   * - C1
     - A grant that had been compared and then stalled behind a full queue kept its old result
       while a kill on another lane was accepted and overtook it. The grant then entered the new
       range.
     - high
     - The filter accepts on all four lanes together, from one ready register that reserves room
       for everything in flight plus four more, so an accepted message never waits before its
       queue.
     - ``+test=collisions``
   * - C2
     - Accepting a completion freed the context, and its range stopped refusing grants before
       the pages had been reclaimed.
     - high
     - A context stays allocated, and its range keeps refusing grants, until it is freed by a
       ``CTX_FREE`` write.
     - ``+test=collisions``
   * - C3
     - A release to a count with bad parity wrote back the count less one with good parity, which
       hid the corruption from later scans.
     - high
     - A release that finds bad parity leaves the count and its parity bit unchanged and counts
       the error.
     - ``+test=errors``
   * - C4
     - A context could be freed and taken by a new kill while the first kill's accept response
       still waited on a blocked lane, so two accept responses named one context for different
       kills.
     - medium
     - The top sends ``ctx_free`` only after the context has been freed by ``CTX_FREE`` and its
       kill's accept response has been delivered.
     - ``+test=collisions``
   * - C5
     - A kill needs room in all eight dispatch queues. Steady traffic to one pipe kept that queue
       from ever having room. The kill waited indefinitely while the other lanes went on.
     - medium
     - The common ready of C1. Every lane stops when any queue is short of room, so the kill is
       accepted with the next set of messages.
     - ``+test=collisions`` (figure ``kill_wait_cycles``)
   * - C6
     - The response merge had one queue per slice pipe, whose head blocked its whole source. With
       grants concentrated on some lanes, a head waiting for a busy lane held back responses for
       idle ones, and the rate fell below four updates a cycle.
     - medium
     - One result queue per pipe and lane (32 queues of 4 entries) and one result credit counter
       per lane in each pipe, so a grant waits only when its pipe has no credit for its lane.
     - ``+test=workload`` (figures ``split_updates_per_cycle`` and
       ``grants_updates_per_cycle``). With six contexts the two-lane case measures 3.96, below
       the required 4.0, and stays open.

Reshaped floorplan
==================

The floorplan was reviewed again when the die was solved as 1.5:1 with the channels as built, with
only the requirements and the plan to hand. The review recomputed the outline and found the die,
its aspect and its channels within their limits, the dispatch and boundary routes within the top's
450 ps, the slice clock corners equally far from the root gates, and room for the pins, the port
strips, the macro row and the top logic. It raised the points below. In the last column, a stage
or a check of the flow shows each one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Case
     - Severity
     - Action
     - Covered by
   * - F1
     - Partition heights are snapped to whole row pairs, so the starting utilization lands slightly
       off its target (filter 58.21% against 58%, slice 54.05% against 54%).
     - low
     - Accepted. The floorplan check holds the start within one point of its target.
     - ``make utilization``
   * - F2
     - The outline is solved again from the synthesized netlist on every build. A netlist a few
       cells smaller moves the slice by a row pair and every offset with it.
     - medium
     - Accepted while the RTL is frozen and synthesis repeats exactly. The floorplan log prints
       the solved outline, and the top's sign-off holds the die's area and aspect.
     - ``tru`` goals, ``make outline``
   * - F3
     - No minimum channel is stated. The solver takes the narrowest width that fits, so the band
       channels sit close to their 10.8 um floor (11.04 um, 11.58 um before).
     - medium
     - The band channel is fixed at 10.8 um and the column channel at 11.9 um, the widths with
       which the trial top's global route converged. The outline equation only widens them.
     - the top's global route (no overflow)
   * - F4
     - The slices carry their grid pins on M6, so the top reaches them from M7, and M6 over a
       slice holds the slice's straps.
     - medium
     - Kept. The slice abstract frees M6 apart from its straps, and the top routes over a slice
       on M6 and M7.
     - ``tru`` drop and levels checks, the top's global route
   * - F5
     - East-west nets of the west half (``rspN_``, the west slices' ``tot_`` and ``resP_``,
       ``ctx_`` and ``cfg_``) have only the row channels and M6 over the slices, since the top
       has only M7, which runs north-south, over the filter.
     - medium
     - Kept. The top's slew repairs bound each net to 130 um, and its global route must end
       without overflow.
     - the top's global route, ``tru`` slew check
   * - F6
     - Partition origins are not whole track pitches, so boundary pins can fall between the
       top's tracks.
     - medium
     - The mirrored copies are shifted by up to 0.1 um so that their pins land on tracks.
     - the top's detailed route (no marker) and ``tru`` drc
   * - F7
     - The filter is the densest and flattest partition (2.49:1), and its detailed route took
       3 h 34 min on four threads on the old outline.
     - medium
     - Its global route reserves more of M2 and M3, so that routes rise to M5 and M6, and it
       routes on ten threads.
     - the filter's route stage (run record of the eighth pass)

Faults found in the built design
================================

The two faults below were found with failing cases on the frozen RTL, after the partitions had been
laid out. Each fix rebuilt the filter and the top.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The top learned of an allocation, and the end of a CONFIG, only when the response reached
       the merge. With ``rsp3_ready`` low and six refusals queued on lane 3, a kill accepted there
       read free in ``CTX_STATE`` and never completed, and STATUS[1] stayed high, until the lane
       moved.
     - high
     - The filter sends ``sts_allocated`` and ``sts_configured`` as it queues the responses, and
       the top takes the context state and STATUS[1] from them.
     - ``+test=collisions``
   * - D2
     - The filter's root gate opens one cycle after a lane valid, so the first grant after an idle
       period was accepted one cycle after it was offered and answered in cycle 12 of its offer.
     - high
     - A slice result that finds its merge queue empty bids for its lane from the capture
       register, which takes one cycle off every grant.
     - ``+test=latency`` (figure ``grant_latency_cycles``)
