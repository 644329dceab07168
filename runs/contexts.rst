Choice of the context count
===========================

The number of shootdown contexts, ``tru_pkg::CONTEXTS``, moves the size of all three levels. It
was set once, after the first synthesis of every level, to the value whose total comes nearest the
planned 110,000 placed cells.

Each level was synthesized with the project's synthesis script (``flow/synth.tcl``, slow corner,
clock gates inserted) at three values. The counts are Yosys's cell counts of ``1_synth.v``,
including the eight macros of each slice and before scan, taps and repair buffers.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - ``tru_slice``
     - ``tru_filter``
     - ``tru`` own logic
     - total (four slices)
   * - 4
     - 13,222
     - 24,395
     - 15,921
     - 93,204
   * - 6
     - 15,693
     - 26,318
     - 16,603
     - 105,693
   * - 8
     - 17,926
     - 28,184
     - 17,254
     - 117,142

Placement at 8 contexts added about 1,200 repair buffers to each slice and to the filter, so the
placed totals lie about 7,000 above these figures (taps not counted). The placed total is then
about 112,700 at 6 contexts and about 124,000 at 8.

CONTEXTS is set to 6, the nearest. Six shootdowns can then be in flight, not the eight that the
sustained workload of the requirements names, so the workload run measures its rate with six
shootdowns in flight and that item is listed as a miss.
