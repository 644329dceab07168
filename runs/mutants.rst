Mutant draw at the partitions
=============================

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
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
   * - ``tru``
     - not run
     - not run

At ``tru`` the check stops before drawing: with no mutant on, the sanity run gets no response on
any lane from the top logic as the check reads it, while the same run passes in Verilator on the
RTL. The cause is not found, and the item stands in ``signoff/pending``.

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
