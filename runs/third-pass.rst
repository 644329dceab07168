Third pass: the top's global route, slice clock slew, filter signal slew
========================================================================

Top global route
----------------

The second pass left the top's global route at 40,986 overflows after two rounds. Its capacity was
read back from the router's gcell grid on the top's tree-stage database with every signal net removed,
so that only blockages count (M6 tracks at x = 100 um, no reserve):

.. list-table::
   :header-rows: 1

   * - region
     - M6 tracks
     - free
   * - over ``u_slice2``
     - 971
     - 279
   * - over ``u_slice2``, the top's own M6 straps cut there
     - 971
     - 360
   * - band east of the filter (no partition)
     - 953
     - 827

Three causes were found, each with the tool's behaviour that shows it:

- The router blocks a hard block's whole area on the top routing layer when the block's
  obstructions reach the layer below it. The filter's reach M6, so M7 over the filter had no
  capacity: with the filter removed from the database M7's resources rose from 1,407,141 to
  1,623,495, and the guides of the nets that cross the filter (``cfg_data`` to ``u_slice0`` and
  ``u_slice2``) ran on M3 inside the block. ``flow/tru.tcl`` now gives the router M8 at zero
  capacity, which keeps M7 open over the filter and carries nothing (M7 resources 1,501,408; M3
  and M5 overflow at the first pass 6,356 and 3,560 before, 253 and 362 after).
- The core grid's M6 straps ran across the slices beside the slices' own, so two strap pairs in
  every 5.4 um took M6 rows there. They are now cut at the partitions after ``pdngen``
  (``pdn: 44 M6 straps cut at the partitions, 2376 vias removed``; both nets stay connected).
- Every open M6 gcell over a slice keeps 4 of its 9 tracks (the router halves a layer over
  obstructions below it). With the flow's reserve of a quarter of each layer the top had 31,484
  overflows after three rounds. The top now keeps 35% of M2, 15% of M3, M5 and M7 and 5% of M4
  and M6.

Each dropped clock non-default rule restarted the router's rounds (``[WARNING GRT-0273] Disabled
NDR (to reduce congestion)`` 60 times in one trial), so the top drops the rules before routing.

.. list-table::
   :header-rows: 1

   * - trial (tree-stage database, 4 threads)
     - overflow
   * - second pass, two rounds
     - 40,986
   * - first round only
     - 41,858
   * - with the M8 guard layer, first round
     - 33,116
   * - guard, straps cut, density 0.40, three rounds, reserve 0.25
     - 31,484
   * - same, reserve 0.10
     - 20,881
   * - same, the reserves above, 50 rounds allowed
     - 0 (12 min 52 s)
   * - the reserves above at a density of 0.55 (``make``, 8 threads)
     - 3,834 after 50 rounds (``[ERROR GRT-0116]``)

So the top's logic is placed at a density of 0.40. Placement at SS with an ideal clock then reads
-347.7 ps (the merge lane's arbitration to the response registers); the tree stage met setup
(-0.7 ps before the last repair pass).

The converged route is not usable yet. Its parasitics give -1,314 ps of setup and -735 ps of hold,
because gated clock branches of the counting tree cross the die: ``clknet_1_0_0__18224_`` has guides
654 um long in a box of 276 um half-perimeter, and a leaf buffer behind it arrives 726 ps late.
The tree builder hangs the registers of one clock gate on one subtree, and at 0.40 these registers lie
near each slice's port edge while the gate lies in the band. The next change is to keep each gate's
registers together (or clone the gate per region) before the tree is built. The top has therefore no
detailed route, GDS or sign-off run in this pass either.

Partitions
----------

Both partitions were rebuilt from their tree stage on 4 threads with two flow changes: the slice's
clock sinks are clustered by 12 within 18 um (20 within 25 before), and slew and load are repaired
after each timing repair at global route.

.. list-table::
   :header-rows: 1

   * - figure
     - before (second pass)
     - this pass
   * - slice clock pin slew at TT (limit 60 ps)
     - 82.4 ps at 16 of 3,056 pins
     - 61.09 ps at 1 pin (``u_pipe1.retired_data[33]_reg/CLK``)
   * - slice setup and hold (sign-off)
     - 3.9 ps, 4.0 ps
     - 17.0 ps, 1.8 ps
   * - slice mean register insertion at SS
     - 373.7 ps
     - 369.3 ps
   * - slice detailed route
     - 0 markers
     - 0 markers (1,742 s)
   * - filter signal slew at global route (limit 320 ps)
     - 496.3 ps at ``place3137/A``
     - no violation
   * - filter signal slew in sign-off at SS (limit 320 ps)
     - 487 ps at 40 pins
     - 348.9 ps at 19 pins
   * - filter setup and hold (sign-off)
     - 3.5 ps, 1.8 ps
     - 5.3 ps, 1.0 ps

The slice's whole sign-off run is SIGNOFF OPEN with 25 checks passed (IR 0.89%, port skew 24.2 ps,
power 73.5 mW); clocks (the one pin above) and rtl (unchanged, 212 register names) stay open. The
filter's sign-off run on this rebuild had not finished when this record was written. These
partition views are not yet under the top, whose trials above used the second pass's views.
