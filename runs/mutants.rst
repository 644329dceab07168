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
     - 29 of 30 (96.7%)
     - 17 of 20 (85%)

The partition figures come from their whole sign-off runs at fe83e12 (slice) and 30f89fc (filter),
recorded in ``runs/second-pass.rst``. The ``tru`` figures come from ``signoff run signoff/tru.toml
--only mutants`` at 657bb1e. The history of the top-level draw follows.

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

These readings come from the RTL. The check's proof did not finish on them at the top's size.

- Three clock enables held open: the slice wake without its lane valid, the enable of slice 2
  stuck at 1, and a slice's credit term stuck at 1. They keep slice clocks running longer, which
  costs clock power but changes no port. Port traces of hand-made copies were equal to the design's
  in 10 of the 12 runs, and in the other two differed only in when count writes landed.
- A merge queue whose pointers are enabled during reset only while it holds an entry (``!rst_n``
  inverted in its enable). From an all-zero power-up state its first reset leaves the pointers at
  0, and 7 of the 12 runs then fail with stray responses. The check starts every mutant from all
  ones, where the pointers are reset anyway, so no bench sequence shows it. This is a weakness of
  the draw's start state, not of the test.

Survivors left at ``tru_slice``
-------------------------------

These readings come from the RTL and were not proved.

- Busy stuck at 1 or set too often (three mutants). Only the root clock gate reads a slice's busy,
  so the effect is clock power, which no bench output shows.
- Busy that misses the pipeline stages. The top holds the gate open for four cycles after its last
  reason, and credits owed keep busy high, so no operation is left in S1 to S3 when it closes.
- The owed-credit bit of a credit counter. It only feeds busy, and a returning credit opens the
  gate by itself.
- A scan chosen with nothing pending. The extra reads change no count or total that any check sees.
- The bypass register without its reset. It acts only together with a valid bit that is reset.
- The failed constant of the free branch, and the cleared term of the scan accounting. They look
  reachable only in narrow free and clear timing windows and were not analysed further.
