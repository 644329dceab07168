Flat timing and unit checks at placement
=========================================

The unit was timed flat for the first time, with the top's placed netlist linked over each
partition's own placed netlist (``tru_slice`` four times as ``u_slice0`` to ``u_slice3``,
``tru_filter`` as ``u_filter``). The same run measured the SLVT share, the channels between the
partitions and the starting utilization of each partition. The inputs are the placed databases of
commit 53840e0 (``make place``), and the scripts are those committed with this record.

How it was run
--------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
     - run time
   * - ``make flat-timing CHECK_STAGE=3_place THREADS=3``
     - four sta sessions (func and shift at SS and FF), three at a time
     - 80 to 90 s, about 40 s and 1.1 GB for each session
   * - ``make slvt CHECK_STAGE=3_place``
     - SLVT share of each level's database
     - 1 s
   * - ``make channels CHECK_STAGE=3_place``
     - gaps between facing partitions of the top
     - 1 s
   * - ``make utilization``
     - start and placed utilization of each partition
     - 2 s
   * - ``make physical-cases``
     - each check on its bad input in ``tests/cases``, expected to fail
     - 75 s

Before routing there is no extracted SPEF. Flat timing then reads a placement estimate of every
level's parasitics (``scripts/estimate_parasitics.tcl``, OpenROAD's ``estimate_parasitics
-placement`` with the flow's layer RC), the same file at SS and at FF. Clock nets carry no
parasitics and the clock is ideal, because no tree is built yet. The top's SPEF is read first and
each copy's with ``read_spef -path``, so that the top net and the copy's port net form one network.

Flat slack
----------

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func, SS
     - -118.4
     - -14,377.6
     - 12.0
     - 0
   * - func, FF
     - 123.5
     - 0
     - -10.5
     - -1,742.1
   * - shift, SS
     - 6,462.8
     - 0
     - 12.0
     - 0
   * - shift, FF
     - 7,498.2
     - 0
     - -10.5
     - -1,741.7

The worst setup path lies inside the top logic, from ``mgmt_addr[2]`` through about ten cells
into a top register. The top's own placement report gives -113.6 ps of worst slack, and flat
timing reads about 5 ps more::

    550.00  550.00 ^ input external delay
   1057.06 ^ _30766_/D (SDFHx1_ASAP7_75t_L)
   -118.36   slack (VIOLATED)

The hold misses at FF lie inside the slices, from a register through one inverter into the SRAM
write address (``u_pipe1.u_ram.u_bank0/waddr_in[2]``, 47.5 ps against the macro's 50 ps hold and
the 8 ps uncertainty). With an ideal clock the macros are clocked with the registers, so this is
the case that the early SRAM clock tap of the specification is to cover, and it stays open until
the slice tree is built. No path that crosses a partition boundary fails.
The worst ones at func and SS are scan paths (``u_slice1`` scan chain end to ``scan_out[12]``,
120.9 ps of setup slack) and lane inputs into the filter (``req0_msg[44]``, 35.0 ps of hold slack,
11.7 ps at FF).

Budgets in each slice placement
-------------------------------

For every boundary bus of every copy the script gives the input and output delays that the
partition's own constraints would need, counted from the copy's mean register clock (0 with the
ideal clock). Inputs are taken at the first cells inside and outputs at the first cells outside,
so each figure also holds the wire on the far side of the pin. The constraints give 775 ps for
every maximum and 0 ps for every minimum.

.. list-table:: Latest input at func and SS, in ps (budget 775)
   :header-rows: 1

   * - bus
     - ``u_slice0`` (R0)
     - ``u_slice1`` (MY)
     - ``u_slice2`` (MX)
     - ``u_slice3`` (R180)
   * - ``dsp0_valid``
     - 112.0
     - 316.2
     - 105.7
     - 295.9
   * - ``dsp0_data``
     - 156.1
     - 284.3
     - 187.2
     - 299.6
   * - ``res0_credit``
     - 222.0
     - 178.6
     - 297.7
     - 159.1
   * - ``cfg_data``
     - 412.0
     - 442.7
     - 398.2
     - 429.2
   * - ``rst_n``
     - 568.0
     - 710.6
     - 605.8
     - 618.2
   * - any input
     - 680.4 (``scan_in``)
     - 710.6 (``rst_n``)
     - 615.3 (``scan_in``)
     - 618.2 (``rst_n``)

Every maximum input and output delay holds in all four slice placements and in the filter, at both
corners and in both modes. The east slices receive their dispatch 130 to 200 ps later than the west
ones, because the filter sits in the west half of the band. The reset input of ``u_slice1`` comes
nearest its budget, 64 ps inside it, since the reset net is not yet buffered for its fanout. The
outputs leave at most 672 ps outside (``scan_out``), and the result and total buses at most 172 ps.

The minimum output delay is short in every copy. An output that a top register samples through
no buffer needs that register's hold time as well, so the minimum output delay must be at most
-1.5 ps at SS and -2.6 ps at FF (``tot_data``, ``res1_data``, and ``frs1_data`` of the filter),
where the constraints give 0. The earliest inputs arrive 19.8 ps (slices, ``scan_in``) and
10.8 ps (filter, ``req2_msg``) after the clock at FF, and 45.7 ps or later on the dispatch buses.
These are the figures from which the minimum delays are to be set once the trees are built.
``scan_en`` is held by case analysis in the partition constraints and has no budget. The ports
without a timed path are constant or unread (``cfg_data[29:15]`` and bit 18 of the result buses in
each slice, 40 bits of each lane in the filter); ``untimed_ports.txt`` beside the reports lists
them.

Physical checks
---------------

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - measured
   * - SLVT share, ``tru_slice``
     - at most 28%
     - 0 of 15,749 cells
   * - SLVT share, ``tru_filter``
     - at most 28%
     - 0 of 27,395 cells
   * - SLVT share, ``tru``
     - at most 28%
     - 0 of 19,013 cells
   * - channel between the slice columns (north and south rows)
     - at most 12 um
     - 11.88 um and 11.88 um
   * - channel between ``u_slice0`` and the filter
     - at most 12 um
     - 8.14 um
   * - channel between the filter and ``u_slice2``
     - at most 12 um
     - 8.33 um
   * - starting utilization, ``tru_slice``
     - 54%
     - 53.9%
   * - starting utilization, ``tru_filter``
     - 58%
     - 57.7%

The SLVT share counts cells named ``*_SL`` over all standard cells, with taps and fill left out.
The starting utilization is the area of the cells with scan and of the macros over the core at the
first placement (``3_1_global.odb``), taps left out. After repair the slice is at 55.0% and the
filter at 59.5%, taps included. The space between ``u_slice1`` and ``u_slice3`` holds the top
logic and is not a channel.

Bad inputs
----------

``make physical-cases`` ran each check on a bad input and saw the planted failure:

.. list-table::
   :header-rows: 1

   * - input
     - failure
   * - top parasitics with the dispatch routes into ``u_slice3`` three times as long
       (``flat_timing_far_slice3.py``)
     - latest input of ``u_slice3`` at 1,258.6 ps (``dsp0_valid``), setup -689.4 ps; the other
       slices unchanged
   * - slice with every other cell swapped to SLVT (``check_slvt_swapped_slice.tcl``)
     - 50.0% SLVT in ``tru_slice``
   * - top with the filter 5 um lower (``check_floorplan_wide_channel.tcl``)
     - 13.14 um between ``u_filter`` and ``u_slice0``
   * - slice first placement with 3,000 extra buffers (``check_floorplan_padded_slice.tcl``)
     - starting utilization 57.4%

The flat script also failed, as it must, on a missing netlist, on a partition SPEF that annotates
nothing (28,662 loaded drivers without parasitics), and on an SPEF that it could not read.

Not run
-------

The final stage was not run, because no level has a clock tree, routing or extracted SPEF yet.
These figures therefore rest on estimated parasitics and an ideal clock, and they are estimates.
Clock skew between the partition clock pins, clock OCV below the root gates and the SRAMs' early
tap do not appear in them. The SRAMs are timed by their typical-only Liberty with the 10% derate of
the slice constraints. The typical corner was not timed.

In shift mode OpenSTA passes no clock edge through an ICG whose test enable is held at 1, which
left all 50,485 endpoints unconstrained. The script therefore holds the scan flops' SE pins high
in place of the ``scan_en`` port, so the clock gates see a free enable and every register is timed.

At the final stage the top's constraints place the port budgets against the mean clock of every
register in the flat netlist, where the top's own sign-off takes its own registers only, so the
two can differ by the spread between the partitions' trees.
