Mutant draws
============

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in control logic at
each level, and runs the top-level bench against each. The first draw at ``tru_slice`` caught 20 of
30 and 12 of 20. The bench then gained tests for counts raised and lowered across every carry
position, about 80 ceiling values, scans beside steady traffic on every pipe, bad parity granted
beside updates to the other slots of its word, releases behind a scan that is still adding words,
and totals held while the unit idles.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``tru_slice``
     - 26 of 30 (86.7%, bar 85%)
     - 15 of 20 (75%, bar 70%)
   * - ``tru_filter``
     - 27 of 30 (90%)
     - 16 of 20 (80%)
   * - ``tru``
     - 30 of 30 (100%)
     - 20 of 20 (100%)

The partition figures come from their whole sign-off runs at fe83e12 (slice) and 30f89fc (filter),
recorded in ``runs/second-pass.rst``. The ``tru`` figures come from ``signoff run signoff/tru.toml
--only lock,design,bench,mutants,coverage`` at 32720e2. The history of the top-level draw follows.

Top level
---------

At ``tru`` the check first stopped before its draw. With no mutant on, nine of the eleven runs
failed on the netlist that the check reads with Yosys, while every run passed on the RTL:

.. code-block:: text

   error run: with no mutant on, run test=sanity of tru_tb does not pass on the RTL as Yosys
   reads it: BENCH FAIL 60 errors, stopping, after: ERROR cycle 4195: no response on lane 0 to
   tag 0101 accepted in cycle 186

A comparison of waveforms from both builds showed that the first difference is the filter's clock
enable in cycle 186. The lane valid rose on ``req0_valid``, but ``u_clock.reason[4]`` stayed low,
so the root clock gate of the filter never opened and the message was never registered. The
netlist's logic is correct there (``reason[4]`` takes ``|{req3_valid, ..., req0_valid}``), and the
fault is in the simulation. In Verilator 5.046 that OR term is computed only in the settle
function (``_stl_sequent__TOP__0``) of the netlist build and never in the evaluation loop, so
it keeps its value from time zero. The bench wrote the ports from class code through a virtual
interface, which Verilator follows only through its own virtual-interface triggers. Adding
``-fno-dfg`` to the same build lets the gate open, but the sanity run then reads STATUS as
``00000603`` instead of ``00000601``, a second fault that the bench change below also removes.

The bench now drives the ports from module variables, and the top module copies them from the
interface after every step, so that no logic of the unit depends on virtual-interface triggers.
Both builds pass every run with this change, and the bench figures are unchanged
(``bench_grant_latency_cycles`` 10, ``bench_completion_latency_cycles`` 12,
``bench_updates_per_cycle`` 4). The design is unchanged.

The first draw then caught 26 of 30 and 16 of 20. Two new sequences answer three of the eight
survivors:

- A lane is backed up with three grants to every slice pipe and seven filter responses, more than
  the merge holds in its credits. When the lane is released, the bench checks that the next nine
  responses come from nine different sources and that the following nine repeat that order. This
  catches a priority chain that loses one grant (``tru_arbiter``) and a filter response queue
  whose read pointer skips entries.
- Two words on every pipe are given large counts (all 32,767, then random values) in their macro
  rows and killed. TOTAL is checked after the scans, and a reset then drops the contexts and the
  counts, after which grants to those pages must return 1. This reaches the high bits of the scan
  sums, which no sequence of grants reaches within the bench's time.

.. list-table::
   :header-rows: 1

   * - ``tru``
     - all modules
     - control logic
   * - before
     - not drawn (no-mutant runs fail)
     - not drawn
   * - ports driven from module variables
     - 26 of 30
     - 16 of 20
   * - backed-up lanes and large totals added
     - 28 of 30
     - 17 of 20
   * - skid register in the merge lanes (b73a613)
     - 29 of 30
     - 18 of 20
   * - slice clocks checked in the idle run (32720e2)
     - 30 of 30
     - 20 of 20

Two more bench additions came with the RTL changes of the second pass (c090dc1):

- The reset run holds six nested ranges of large totals and reads TOTAL of every context, so that
  every bit of every context's sum is read once as 1 and once as 0. It catches bit 15 of context
  5's sum stuck at 0, which survived before.
- The idle run checks that the lanes' ready is low while the filter's clock is stopped, that the
  first message after idle is accepted exactly one cycle after it is offered, and that ready never
  changes with a lane valid in the same cycle. It catches the filter gate's context pulse stuck at
  1, which kept ready high through idle.

Survivors left at ``tru``
-------------------------

No mutant survives the draw at 32720e2. One more, bit 31 of an OR in the merge lane's head
selection stuck at 0, was proved equivalent and replaced.

The three clock enables held open that survived at b73a613 are now caught by the idle run: the
slice wake taken from a lane's message pins without its valid (13), the enable of slice 2 stuck at
1 (92) and a slice's credit term stuck at 1 (98). They changed no port, only how long slice clocks
ran. Every macro model in a slice now counts the edges of its clock, which is the slice clock
without a further gate, and the idle run checks them. Through the 1,500-cycle idle window and
after each wake-up, the lanes' message pins carry grants, releases and kills that name every
slice, with every valid low. Every slice clock must stop within 20 cycles of the last transfer at
the ports and stay stopped through each window, and a grant or release must run the clock of its
own slice and of no other. The first two failures of each mutant in the sign-off run read:

.. code-block:: text

   13, 98: ERROR cycle 1982: slice 0 clock ran in cycle 1982 in the idle window, 1800 cycles
           after the last port transfer, with the lanes idle and nothing in flight
   13, 98: ERROR cycle 1995: grant on lane 0 after an idle period ran the clock of slice 0,
           which it does not name
   92:     ERROR cycle 1982: slice 2 clock ran in cycle 1982 in the idle window, 1800 cycles
           after the last port transfer, with the lanes idle and nothing in flight
   92:     ERROR cycle 1995: grant on lane 0 after an idle period ran the clock of slice 2,
           which it does not name

The run's figures on the RTL are 14 cycles at most from the last transfer to a slice clock's last
edge (after a release) and a first slice edge 3 cycles after each offer. The run also passes in a
Verilator build with the flattened final netlist of the slice's last gate-level run in place of
every slice, where the macros keep their names (``\u_u_pipe0.u_ram.u_bank0`` under
``u_slice0``). The sign-off command's gate-level runs were not repeated.

The bench cannot probe the filter's clock, because the filter holds no macro and the bench does
not reach inside the unit. The run prints that this check is skipped, and the filter's gate is
judged only through ``reqN_ready``, which is low while it is closed.

Two of the three are kept as bad inputs, ``tests/cases/clock_control_wake_without_valid.diff`` and
``tests/cases/clock_control_slice2_open.diff``. Each is a unified diff of ``rtl/tru_clock_control.sv``
that changes only its planted line and its title. ``make bench-cases`` runs both with
``scripts/bench_case.py --patch``, which writes the patched copy into the case's own build folder,
builds the bench from the design's file list with that copy in place of the RTL file, and exits 1
only when the run ends in ``BENCH FAIL`` with the expected error, 0 when it passes and 2 when it
cannot be judged. A hunk that does not match the RTL line for line is such a case, so a stale diff
stops the target instead of passing as a caught fault. The same target first runs ``+test=idle``
and ``+test=collisions`` on the unchanged RTL, which must pass, and then ``+test=collisions`` with
``rtl/tru_arbiter.sv`` patched by ``tests/cases/arbiter_wrap_repeat.diff``, which must fail the
round-robin check. At 4d9a1f9 the first errors read:

.. code-block:: text

   wake without valid: ERROR cycle 1982: slice 0 clock ran in cycle 1982 in the idle window, 1800
                       cycles after the last port transfer, with the lanes idle and nothing in flight
   slice 2 open:       ERROR cycle 1982: slice 2 clock ran in cycle 1982 in the idle window, 1800
                       cycles after the last port transfer, with the lanes idle and nothing in flight
   arbiter wrap:       ERROR cycle 22060: lane 0: response 7 came from source 1, but source 2 follows
                       source 1 among sources 110010110 (order 8 1 2 4 7 8 1 1 2 4 7 8 1 1 2 4 7 8 ...)

The wake case ends in ``BENCH FAIL 30 errors``, the open gate in ``BENCH FAIL 8 errors`` and the
arbiter in ``BENCH FAIL 12 errors``. From empty build folders the target took 1 min 46 s on 3
threads, nearly all of it in the four Verilator builds.

The merge queue whose pointers are enabled during reset only while it holds an entry, a survivor
of earlier draws that no sequence shows from the all-ones start, is not in the current draw.

Survivors left at ``tru_slice``
-------------------------------

These readings come from the RTL and were not proved.

- Busy stuck at 1 or set too often (three mutants). Only the root clock gate reads a slice's busy,
  so no port shows them, but the idle run's slice clock check now does. ``signoff run
  signoff/tru_slice.toml --only lock,design,bench,mutants`` at b2d9979 catches 26 of 30 and 18 of
  20, among them busy held at 1 (two mutants) and a scan chosen with nothing pending, all in the
  idle run. Its six survivors are busy without the pipeline stages, the owed-credit bit, the
  bypass reset, the free branch's failed constant, the scan accounting's cleared term and a scan
  stage's account bit, which the items below describe.
- Busy that misses the pipeline stages. The top holds the gate open for four cycles after its last
  reason, and credits owed keep busy high, so no operation is left in S1 to S3 when it closes.
- The owed-credit bit of a credit counter. It only feeds busy, and a returning credit opens the
  gate by itself.
- A scan chosen with nothing pending. The extra reads change no count or total that any check sees.
- The bypass register without its reset. It acts only together with a valid bit that is reset.
- The failed constant of the free branch, and the cleared term of the scan accounting. They look
  reachable only in narrow free and clear timing windows and were not analysed further.
