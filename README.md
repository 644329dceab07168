# Translation retirement unit (TRU)

The TRU counts the references that remote hosts hold to the 16,384 pages of 2 MiB in a memory-pooling
fabric adapter's 32 GiB, refuses new references into a range that is being reclaimed, and reports when
such a range holds no reference any more. It takes four 128-bit request lanes from one x16 fabric port
and answers on four 64-bit response lanes, with a management and completion interface on the south edge.
The adapter chip carries two units, one for each port. Each is built in ASAP7 at 1.0 GHz as one filter
partition (`tru_filter`, instance `u_filter`), four count slices (`tru_slice`, `u_slice0` to `u_slice3`,
eight `fakeregfile_128x64` SRAMs each) and the top logic (`tru`).

![assembled top: four count slices with their SRAMs in blue, the filter in orange west of the middle band, the top logic in grey east of it, and the top's routes in colour by layer pair](runs/images/tru_top_assembled.png)

The picture is the routed top with its partitions drawn as their outlines and SRAMs, fill and decap
left out (`make readme-image`). The top's routes are green on M2 and M3, red on M4 and M5 and purple
on M6 and M7. It was drawn from the seventh pass's top, on its 309.528 x 216.54 um outline.

The specification (*Translation retirement unit: specification*), the interface
(*Translation retirement unit: interface*), the integration notes and the design review are in `doc/`.
The run records are in `runs/`.

## Status

@@SIGNOFF_STATUS@@ The RTL is frozen. The outline is solved for 1.5:1 with the channels as built, at
315.576 x 210.60 um. The figures below come from commit @@FIGURES_COMMIT@@ and the run record
@@RUN_RECORD@@, except for the bench's, which do not change with the layout.

| target | limit | measured | run |
|---|---|---|---|
| grant response latency (cycles) | at most 11 | 11 | bench `latency` |
| completion latency (cycles) | at most 14 | 12 | bench `latency` |
| sustained rate, uniform pages (updates per cycle) | at least 4.0 with 8 shootdowns in flight | 4.00 with 6 in flight (open: `CONTEXTS` = 6) | bench `workload` |
| sustained rate, grants on two lanes only and on all four | at least 4.0 | 4.00 and 4.00 | bench `workload` |
| shootdown contexts | 8 planned, 4 to 16 accepted | 6 | `runs/contexts.rst` |
| placed size, all levels | about 110,000 cells | @@PLACED_TOTAL@@ by the sign-off's count without buffers and ties (107,300 synthesized) | levels check of `tru` |
| SRAM macros | 32 | 32 | `tru_slice` macros check |
| die area | at most 67,700 um² | 66,460 um² (315.576 x 210.60 um) | `tru` goals |
| die aspect, width to height | 1.495 to 1.505 | 1.4985 | `tru` goals |
| starting utilization | slices 54%, filter 58% | @@SLICE_START_UTIL@@, @@FILTER_START_UTIL@@ | `make utilization` |
| channels between partitions | at most 12 um | @@CHANNELS@@ | `make channels` |
| setup at SS with 5% OCV, both modes | at least 0 | slice @@SLICE_SETUP@@, filter @@FILTER_SETUP@@, top @@TOP_SETUP@@ | sign-off of each level |
| hold at SS and FF, both modes | at least 0 | slice @@SLICE_HOLD@@, filter @@FILTER_HOLD@@, top @@TOP_HOLD@@ | sign-off of each level |
| port budgets, 400 ps west and 550 ps south | met | in the top's setup and hold above | `tru` slack check |
| port register skew at SS | within 50 ps of the mean | slice @@SLICE_PORT_SKEW@@, filter @@FILTER_PORT_SKEW@@, top @@PORT_SKEW_SS@@ | sign-off of each level |
| clock pin slew at TT | at most 60 ps | slice @@SLICE_CLOCK_SLEW@@, filter @@FILTER_CLOCK_SLEW@@, top @@TOP_CLOCK_SLEW@@ | sign-off of each level |
| signal slew at SS | at most 320 ps | slice @@SLICE_SIGNAL_SLEW@@, filter @@FILTER_SIGNAL_SLEW@@, top @@TOP_SIGNAL_SLEW@@ | sign-off of each level |
| signal layers | slice M1 to M5, filter M1 to M6, top M1 to M7 | @@ROUTING_LAYERS@@ | routing check of each level |
| SLVT share | at most 28% per level | @@SLVT_SHARE@@ | `make slvt` |
| static IR drop inside a partition (estimate) | at most 1% | slice @@SLICE_IR_DROP@@, filter @@FILTER_IR_DROP@@ | sign-off of each partition |
| static IR drop in the top grid (estimate) | at most 2% | VDD @@TOP_IR_DROP_VDD@@, VSS @@TOP_IR_DROP_VSS@@ | `tru` ir check |
| idle standard-cell power | at most 15% of sustained | @@IDLE_POWER_RATIO@@ | `make idle-power` |
| flat timing across the levels, both modes | at least 0 | setup @@FLAT_SETUP@@ at SS, hold @@FLAT_HOLD@@ at FF | `make flat-timing` |
| partition budgets in every placed copy | every item met | @@FLAT_BUDGET_ITEMS@@ | `make flat-timing` |
| scan shift through every chain | every chain | @@SCAN_SIM@@ | `make scan-sim` |
| four-state reset, control outputs | none unknown | @@RESET_SIM@@ | `make reset-sim` |
| DRC, LVS, equivalence, gate-level bench | pass | @@LAYOUT_CHECKS@@ | sign-off of each level |
| line and branch coverage | at least 90% per level | 100% and 100% at every level | `runs/coverage.rst` |
| mutants killed | 26 of 30 and 14 of 20 | slice 26 and 18, filter 28 and 16, top 30 and 20 | `runs/mutants.rst` |
| sign-off verdict, one rebuild | SIGNOFF PASS at every level | slice @@SLICE_VERDICT@@, filter @@FILTER_VERDICT@@, top @@TOP_VERDICT@@ | `make signoff` |

Timing figures of the slice, and of every path through its SRAMs, rest on the SRAM's typical-only model
with a 10% derate, and power and drop figures on 3 mW for each SRAM. They are estimates.

Closed: the specification and the review table, two Murphi models (no error found), the reference
model, full-size RTL of every level (frozen), the bench (twelve runs, all passing), mutants and coverage
in CI at every level, constraints for both modes at every level, the flow from synthesis to GDS and the
hand-off views at every level, the outline at 1.5:1 inside the specification's area, the partitions'
minimum budgets set from the built trees, and the project's own checks (SLVT share, channels and starting
utilization, scan shift, four-state reset, idle power, flat timing), each seen to fail on a bad input
(`make physical-cases`, `make sim-cases`).

Open:

- eight shootdowns in flight: `CONTEXTS` is 6, chosen from the first synthesis as the value nearest the
  planned size, which the requirements accept (4 to 16 with as many shootdowns).
- @@OPEN_ITEMS@@

## Using the repository

You need the installed EDA tools of this machine (Yosys with `read_slang`, OpenROAD, Verilator, KLayout),
the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
The Murphi models also need the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it): `signoff run --only lock,design,bench,mutants,coverage` at every level, the bench's bad inputs (`make bench-cases`), the slice and filter flows through placement, the floorplan check and `signoff run --early` at every level |
| `make place` | synthesis, floorplan, power grid and placement of every level under `build/` |
| `make route-LEVEL` | one level through clock tree, routing, fill, extraction and GDS |
| `make` (`make views`) | every level to GDS, and its hand-off views in `build/LEVEL/handoff`: GDS (the top's with both partitions' layouts), LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode as `write_sdc` resolves it |
| `make commit-views` | copies each level's LEF and Liberty from `build/LEVEL/handoff` into `views/`, where they are committed; sign-off's `rebuilt` check compares the two |
| `make readme-image README_BUILD=build` | draws the assembled top for this page from a build folder's final DEFs and partition abstracts |
| `make flat-timing` | flat timing of the final netlists at SS and FF in both modes: worst paths (`setup.rpt`, `hold.rpt`), the budget table with each item's figure, limit and result (`budget.txt`) and each boundary bus (`boundary.txt`) in `build/flat/6_final/MODE_CORNER`, and every verdict in `build/flat/6_final/summary.txt` |
| `make signoff` | all of the above, then `signoff run` at every level and the project's own checks (`make signoff-extra`) |
| `make model` | both Murphi models (outside CI) |
| `python3 model/tru_ref.py` | the reference model's self-test, and regenerates `tests/cases/tru_directed.hex` |
| `signoff run signoff/tru.toml --only bench` | the bench at the top level |
| `make bench-cases` | the bench's idle and collisions runs on the RTL, then on each bad input in `tests/cases` that their slice clock and round-robin checks must catch |

`build/` holds every result and is not committed. A stage reruns when the content of its inputs changes.
Each level's stages run on the thread count of its recorded runs (`tru_slice` 4, `tru_filter` 10, `tru` 14,
in `flow/flow.mk`), since the placer and the routers repeat a run exactly only at one count. `THREADS` on
make's command line sets every level.
