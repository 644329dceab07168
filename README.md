# Translation retirement unit (TRU)

The TRU counts the references that remote hosts hold to the 16,384 pages of 2 MiB in a memory-pooling
fabric adapter's 32 GiB, refuses new references into a range that is being reclaimed, and reports when
such a range holds no reference any more. It takes four 128-bit request lanes from one x16 fabric port
and answers on four 64-bit response lanes, with a management and completion interface on the south edge.
The adapter chip carries two units, one for each port. Each is built in ASAP7 at 1.0 GHz as one filter
partition (`tru_filter`, instance `u_filter`), four count slices (`tru_slice`, `u_slice0` to `u_slice3`,
eight `fakeregfile_128x64` SRAMs each) and the top logic (`tru`).

![assembled top: four count slices with their SRAMs in blue, the filter in orange west of the middle band, the top logic in grey east of it, and the top's routes in colour by layer pair](runs/images/tru_top_assembled.png)

The picture is the routed top of the fifteenth pass's build (`runs/fifteenth-pass.rst`, views at a640c3d) on its
315.576 x 210.60 um outline, with its partitions drawn as their outlines and SRAMs, fill and decap left
out (`make readme-image`). The top's routes are green on M2 and M3, red on M4 and M5 and purple on M6 and
M7.

The specification (*Translation retirement unit: specification*), the interface
(*Translation retirement unit: interface*), the integration notes and the design review are in `doc/`.
The run records are in `runs/`.

## Status

The design is not signed off: no `make signoff` from a clean checkout has given SIGNOFF PASS at every level with the project's checks passing, and flat timing fails on the last build (hold -5.9 ps at FF, 30 budget items). Release 1.0 has not been made.

The top's stages from the clock tree on now repair against the partitions' budget views (below), the mend
of the flat timing misses. The sixteenth pass (`runs/sixteenth-pass.rst`) rebuilds every level on that flow
from an empty build folder with `make`. Its slice equals the committed views byte for byte and reads SIGNOFF
PASS (29 passed) at afb3694. Its filter is another draw than the fifteenth pass's, whose views it replaces at
this commit; its sign-off before that read every check but `rebuilt` passing (setup +1.6 ps, hold +3.1 ps).
Its top stopped in the tree stage at the hold repair's buffer cap and is being built again with the kit's hold
cells freed; it has not finished at this commit. The last finished layout of the top is the fifteenth pass's
(views at a640c3d, built with the flow of 6b2833e), and the figures below are of the fifteenth pass's build,
unless a row names another run.

Commit c85f794 changes the RTL of the filter and of the top (faults D1 and D2 of the design review). The
filter reports each allocation and each finished configuration as it queues their responses, so a kill's
context is active at the top, and can complete, a fixed few cycles after its acceptance whatever the
response lanes do, and STATUS[1] ends when the CONFIG's response is queued. A slice result that finds its
merge queue empty bids for its lane from its capture register, so a grant is answered 10 cycles after its
offer on an awake unit, and the first grant after an idle period 11 cycles after its offer. The slice's RTL
is unchanged.

The fifteenth pass (`runs/fifteenth-pass.rst`) switched on the routed retiming stage for the filter and the
top, with the held route run in rounds that block each place where a route lay too near a held wire, and
added for the top: copies of far leaf buffers halfway to their input's driver, a held route of the nets that
detailed routing leaves markers on, and a clock repeater move in retiming. The filter and the top were rebuilt
on a copy of the thirteenth pass's build folder, each from the first stage whose inputs' content had changed
(the filter from its ECO stage, the top from synthesis); the slice's routed stages ran again on the changed
scripts and wrote the same databases. Two of the top's stages were run by hand with the recipe's commands and
their input records written after them (`runs/fifteenth-pass.rst`, "How the build was made"). That build is
not one rebuild. Each level reads SIGNOFF PASS on it, and the figures below are those builds' sign-off runs,
except where a row names another run:

- `tru_slice` reads SIGNOFF PASS (29 passed) at a640c3d, on the same layout as the thirteenth pass's, whose
  views equal the committed ones byte for byte;
- `tru_filter` reads SIGNOFF PASS (28 passed) at fed6f42 (and at 50078ac on the build before it, with the same
  figures): setup +5.3 ps at SS, hold +0.6 ps at FF, port registers within 37.9 ps of their mean;
- `tru` reads SIGNOFF PASS (31 passed) at a640c3d: setup +13.3 ps at SS, hold +0.8 ps at FF, port registers
  within 31.3 ps of their mean at SS (22.1 ps at TT, 19.4 ps at FF), every clock pin under 43.6 ps at TT;
- the project's checks on the final netlists pass (SLVT share, outline, channels, starting utilization,
  scan shift, four-state reset, idle power 10.4%), except flat timing: hold -5.9 ps at FF in both modes and
  30 budget items.

| target | limit | measured | run |
|---|---|---|---|
| grant response latency, from the offer (cycles) | at most 11 | 11 for the first grant after an idle period, 10 on an awake unit | bench `latency` |
| completion latency (cycles) | at most 14 | 12 | bench `latency` |
| sustained rate, uniform pages (updates per cycle) | at least 4.0 with 8 shootdowns in flight | 4.00 with 6 in flight (open: `CONTEXTS` = 6) | bench `workload` |
| sustained rate, grants on two lanes only and on all four | at least 4.0 | 4.00 and 4.00 | bench `workload` |
| shootdown contexts | 8 planned, 4 to 16 accepted | 6 | `runs/contexts.rst` |
| placed size, all levels | about 110,000 cells | 101,511 by the sign-off's count without buffers and ties (top 19,481, filter 23,938, four slices 14,523 each) | levels check of `tru` |
| SRAM macros | 32 | 32 | `tru_slice` macros check |
| die area | at most 67,700 um² | 66,460 um² (315.576 x 210.60 um) | `tru` goals |
| die aspect, width to height | 1.495 to 1.505 | 1.4985 | `tru` goals |
| starting utilization | slices 54%, filter 58% | 53.9%, 57.7% | `make utilization` |
| channels between partitions | at most 12 um | 10.73, 11.14, 11.88 and 11.88 um (the routed top) | `make channels` |
| setup at SS with 5% OCV, both modes | at least 0 | slice +12.8 ps, filter +5.3 ps, top +13.3 ps | sign-off of each level |
| hold at SS and FF, both modes | at least 0 | slice +3.4 ps, filter +0.6 ps (at FF), top +0.8 ps (at FF) | sign-off of each level |
| port budgets, 400 ps west and 550 ps south | met | in the top's setup and hold above | `tru` slack check |
| port register skew at SS, TT and FF | within 50 ps of the mean | slice 14.3, 12.3 and 11.3 ps, filter 37.9, 28.1 and 22.8 ps, top 31.3, 22.1 and 19.4 ps | sign-off of each level |
| clock pin slew at TT | at most 60 ps | slice 20.5 ps, filter 50.3 ps, top 43.5 ps | sign-off of each level |
| signal slew at SS | at most 320 ps | slice 271.1 ps, filter 277.8 ps, top 283.2 ps | sign-off of each level, `electrical` |
| signal layers | slice M1 to M5, filter M1 to M6, top M1 to M7 | pass at every level | routing check of each level |
| SLVT share | at most 28% per level | slice 1.0%, filter 5.1%, top 1.0% | `make slvt` |
| static IR drop inside a partition (estimate) | at most 1% | slice 0.83%, filter 0.31% (VSS) | sign-off of each partition |
| static IR drop in the top grid (estimate) | at most 2% | 1.09% (VSS, the worse rail) | `tru` ir check |
| idle standard-cell power | at most 15% of sustained | 10.4% (4.398 over 42.427 mW) | `make idle-power` |
| flat timing across the levels, both modes | at least 0 | setup +17.0 ps at SS; hold -5.9 ps at FF in both modes, open | `make flat-timing` |
| partition budgets in every placed copy | every item met | 30 items fail, open | `make flat-timing` |
| scan shift through every chain | every chain | pass, 27,133 flops on 24 chains | `make scan-sim` |
| four-state reset, control outputs | none unknown | none of 101 unknown | `make reset-sim` |
| DRC, LVS, equivalence, gate-level bench | pass | pass at every level | sign-off of each level |
| line and branch coverage | at least 90% per level | 100% and 100% at every level | sign-off of each level |
| mutants killed | 26 of 30 and 14 of 20 | slice 26 and 18, filter 28 and 16, top 30 and 20 | sign-off of each level, `runs/mutants.rst` |
| sign-off verdict, one rebuild | SIGNOFF PASS at every level from one `make signoff` of a clean checkout, with the project's checks passing | not met: no such run; on the fifteenth pass's build, which is not one rebuild, slice PASS, filter PASS, top PASS, and flat timing fails | `runs/fifteenth-pass.rst` |

Timing figures of the slice, and of every path through its SRAMs, rest on the SRAM's typical-only model
with a 10% derate, and power and drop figures on 3 mW for each SRAM. They are estimates.

Closed: the specification and the review table, two Murphi models (no error found), the reference
model, full-size RTL of every level (frozen, with the two mends of c85f794), the bench (twelve runs, all
passing), mutants and coverage in CI at every level, constraints for both modes at every level, the flow
from synthesis to GDS and the hand-off views at every level, the outline at 1.5:1 inside the
specification's area, and the project's own checks (SLVT share, channels and starting utilization, scan shift,
four-state reset, idle power, flat setup), each seen to fail on a bad input (`make physical-cases`,
`make sim-cases`).

Open:

- the design's sign-off: no `make signoff` from a clean checkout has passed. On the fifteenth pass's build,
  which is not one rebuild, each level reads SIGNOFF PASS and flat timing fails (below).
- flat timing: hold -5.9 ps at FF in both modes, from `u_slice2/tot_data[161]_reg` into the counting tree,
  and 30 budget items. The top's tree clocks the registers that capture the partitions' outputs late
  against the partitions' registers, since its branches along the channels are slowed by wire, which falls
  less from SS to FF than the partitions' trees do (`runs/twelfth-pass.rst`). Judging the top's port registers
  at SS and FF (this pass) left the same miss; budgets derived again from the built trees have not been run.
- release 1.0: not made. The filter and the top have not been built twice from one commit, and two of the
  top's stages in this build were run by hand with the recipe's commands (`runs/fifteenth-pass.rst`), so a
  clean `make` may not repeat the top's layout byte for byte and `rebuilt` could then fail.
- thin hold margins: the filter keeps +0.6 ps at FF on a moved credit register's input, and the top
  +0.8 ps at FF from `u_slice2/tot_data[161]` into the counting tree, the path that flat timing reads at
  -5.9 ps.
- the held route: the router reports no marker between a route and a held wire (corner spacing and
  end-of-line rules were both seen), so each round is checked with the router's checker. On a database that
  checker also reports markers between unchanged nets (85 on the thirteenth pass's routed filter, which
  sign-off reads clean), so only markers that name a changed net are read; sign-off's routing and DRC checks
  remain the judges.
- the filter's detailed route is the longest stage (2 h 7 min on 10 threads in the thirteenth pass's
  rebuild): it carries two and a half times the slice's wire on the same area.
- a kill accepted in a CONFIG's cycle or the cycle after waits for the configuration's write, and its
  context reads free until shortly after the CONFIG's response (the interface states this window).
- eight shootdowns in flight: `CONTEXTS` is 6, chosen from the first synthesis as the value nearest the
  planned size, which the requirements accept (4 to 16 with as many shootdowns).
- the common 365 ps insertion target: a slice without it needs 125 fewer hold buffers, but the top does not
  yet balance to each partition's own latency.

## Using the repository

You need the installed EDA tools of this machine (Yosys with `read_slang`, OpenROAD, Verilator, KLayout),
the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
The Murphi models also need the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it): `signoff run --only lock,design,bench,mutants,coverage` at every level, the bench's bad inputs (`make bench-cases`), the budget views' writer on the committed slice view and on a bad view, the slice and filter flows through placement, the floorplan check and `signoff run --early` at every level |
| `make place` | synthesis, floorplan, power grid and placement of every level under `build/` |
| `make route-LEVEL` | one level through clock tree, routing, fill, extraction and GDS |
| `make` (`make views`) | every level to GDS, and its hand-off views in `build/LEVEL/handoff`: GDS (the top's with both partitions' layouts), LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode as `write_sdc` resolves it |
| `make commit-views` | copies each level's LEF and Liberty from `build/LEVEL/handoff` into `views/`, where they are committed; sign-off's `rebuilt` check compares the two |
| `make readme-image README_BUILD=build` | draws the assembled top for this page from a build folder's final DEFs and partition abstracts |
| `make flat-timing` | flat timing of the final netlists at SS and FF in both modes: worst paths (`setup.rpt`, `hold.rpt`), the budget table with each item's figure, limit and result (`budget.txt`) and each boundary bus (`boundary.txt`) in `build/flat/6_final/MODE_CORNER`, and every verdict in `build/flat/6_final/summary.txt` |
| `make signoff` | all of the above, then `signoff run` at every level and the project's own checks (`make signoff-extra`) |
| `python3 scripts/stage_times.py tru_slice tru_filter tru` | each level's stage wall times from `build/LEVEL/runtimes.txt`, as the table of a run record |
| `LEVEL=tru BUILD_DIR=build/tru THREADS=1 DB=build/tru/4_cts.odb openroad -exit -no_init scripts/neighbour_clocks.tcl` | a report, not a check: the clock arrival of the top's registers that capture each partition's outputs and launch into its inputs, against that partition's registers, at SS and FF |
| `make model` | both Murphi models (outside CI) |
| `python3 model/tru_ref.py` | the reference model's self-test, and regenerates `tests/cases/tru_directed.hex` |
| `signoff run signoff/tru.toml --only bench` | the bench at the top level |
| `make bench-cases` | the bench's idle and collisions runs on the RTL, then on each bad input in `tests/cases` that their slice clock, round-robin and context state checks must catch |

A level listed in `RETIME_LEVELS` (`flow/flow.mk`; the filter and the top) runs the routed retiming stage
(`flow/retime.tcl`) after its patch stage, and its changed nets are routed with every other wire held, in
rounds checked by the router's checker (`flow/route_held_rounds.py`). A level in `ROUTE_MEND_LEVELS` (the top)
hands the nets that detailed routing leaves markers on to the same held route (`flow/route_mend.tcl`). A level
may give its routed stages their own settings in `flow/LEVEL_routed.tcl` (the filter does;
`runs/fifteenth-pass.rst`).

The top's stages from the clock tree to retiming (`cts`, `global_route`, `eco`, `patch`, `retime`) time each
partition at SS and FF by its budget views (`build/tru/budget`, written by `flow/budget_view.py` from the
partition's timing view, its mean register latency and its constraints) in place of its own timing view:
every output leaves between the earliest and the latest time that the partition's budget allows, and every
input is checked against its budget, counted from the partition's mean register latency, with 3 ps kept on
setup and 5 ps on hold. The top's repairs therefore meet the partitions' budgets, which flat timing judges,
and not only the partitions' present paths. The typical corner, the final stage and the views keep the
partitions' own timing views, as sign-off does.

`flow/retired/` holds scripts that the flow no longer runs, each with the commit whose flow it runs with.

`build/` holds every result and is not committed. A stage reruns when the content of its inputs changes.
Each level's stages run on the thread count of its recorded runs (`tru_slice` 4, `tru_filter` 10, `tru` 14,
in `flow/flow.mk`), since the placer and the routers repeat a run exactly only at one count. `THREADS` on
make's command line sets every level.
