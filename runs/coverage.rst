RTL coverage at every level
===========================

``signoff run signoff/LEVEL.toml --only coverage`` builds the top-level bench with line and branch
coverage and runs every bench run on it. Each level must reach 90% of its lines and 90% of its
branches. ``tru_slice`` and ``tru_filter`` are measured where they stand inside the top bench, and a
module's instances count as one.

Starting figures
----------------

The first run, at commit 53840e0, passed at every level. It left these points unreached.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - points not reached
   * - ``tru_slice``
     - 363 of 363 (100%)
     - 150 of 151 (99.3%)
     - hold arm of the scan gap counter
   * - ``tru_filter``
     - 319 of 323 (98.8%)
     - 105 of 108 (97.2%)
     - both CONFIG value clamps, saturation of the free-context prefix count
   * - ``tru``
     - 992 of 1001 (99.1%)
     - 365 of 373 (97.9%)
     - those above, both error counter limits, and the lane wake decode in ``tru_clock_control``

Tests added
-----------

The run ``+test=coverage`` (``tb/tru_tb_coverage.svh``) checks two rules of the interface
specification that no run exercised.

- A CONFIG value above a register's range is written as its maximum. PAGE_LIMIT is written with
  16,385, 0x0001_0005 and 0xFFFF_FFFF, and CEILING with 0x0002_0003, 0x8000 and 40,000, each
  after a low value so that the clamp can be seen. Every write is checked by reading the register,
  and the 0x0001_0005 and 0x0002_0003 writes also by grants that a truncated value would refuse.
  Two clamped values in one cycle, with
  grants between them, check the lane order. Writes to unknown registers with large values must
  leave both registers unchanged.
- The error counters stop at 65,535. 65,540 underflows and, on eight corrupted pages, 65,540
  parity errors raise each counter to its limit. It is read exactly at 65,532 and at 65,535, it
  holds there, and a clearing write brings it back to 0.

Both reference models kept the low 15 bits of a CONFIG value, which the specification does not
allow. ``model/tru_ref.py`` and the bench scoreboard now clamp the value, and the Python self-test
checks the clamp. The directed case file that the model writes is unchanged. With the RTL's
CEILING clamp removed on a copy, the new run fails from the first clamped write, and with the
counter limits removed it fails at every read above 65,535 (6 errors).

The run takes 34,305 cycles, about 0.4 s, and all twelve runs take 3.1 s. Grant latency (10
cycles), completion latency (12 cycles) and the sustained rate (4.00 updates per cycle) are
unchanged. ``bench_max_cycles`` rises from 28,959 to 34,305. Each counter needs 65,536 releases at
four a cycle, so the run cannot be much shorter.

Exclusions
----------

Two points cannot be reached by any legal input. Each has a ``[[coverage.exclude]]`` entry, at its
own level and at ``tru``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - reason
   * - ``tru_slice_pipe``, ``else if (scan_gap != 4'd15)``, hold arm
     - At a gap of 15 ``scan_force`` is high whatever the queue depth. A scan can only be pending
       after initialization, so ``take_scan`` clears the gap in that cycle. The hold is redundant
       logic.
   * - ``tru_filter_context``, ``sum > 4'd7 ? 3'd7 : sum[2:0]``, clamp arm
     - Each step of the prefix count adds two windows that hold six contexts at most together, so
       the sum never exceeds 7 with ``CONTEXTS`` = 6. The clamp serves eight or more contexts.

Final figures
-------------

From ``signoff run signoff/LEVEL.toml --only coverage`` at commit 5e9c4a6.

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - ``tru_slice``
     - 100%
     - 361 of 361 (100%)
     - 99.3%
     - 149 of 149 (100%)
   * - ``tru_filter``
     - 98.8%
     - 323 of 323 (100%)
     - 97.2%
     - 106 of 106 (100%)
   * - ``tru``
     - 99.1%
     - 994 of 999 (99.5%)
     - 97.9%
     - 367 of 369 (99.5%)

Coverage is now part of the function checks in CI at every level.

What stays uncovered
--------------------

Five lines and two branches of the lane wake decode in ``tru_clock_control`` (lines 56 to 62)
are not reached at ``tru``. The decode can be reached, so it is not excluded. Verilator 5.046
evaluates this block only when it first settles the model and never again, so ``lane_wake_q``
stays 0 in simulation. A copy of the RTL with a counter on it showed ``lane_valid`` high in 97
cycles of the sanity run while ``lane_wake_q`` never rose. Rewriting the block as continuous
assignments, or feeding the pins through testbench signals, changed nothing. Slices are still
woken in time by the filter's own wake and by their busy terms, which is why every run passes.

The same bench built with ``-fno-dfg`` fails the sanity run (STATUS[1] stays 1), and built with
``-O0`` it never raises ``reqN_ready`` after reset. Results at ``tru`` therefore depend on how
Verilator orders this design. This is the same symptom as the pending mutant item at ``tru``. It
has not been resolved here.

Some other combinational blocks show one count for each run (for example the drain decode in
``tru_context``). Verilator turns them into plain expressions and counts only the first settle.
None of them holds a branch, so only their line counts are affected.

Line and branch coverage is all that the check measures. Toggle, expression and state coverage
were not run.
