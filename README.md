# Translation retirement unit (TRU)

The TRU counts the references that remote hosts hold to the 16,384 pages of 2 MiB in a memory-pooling
fabric adapter's 32 GiB, refuses new references into a range that is being reclaimed, and reports when
such a range holds no reference any more. It takes four 128-bit request lanes from one x16 fabric port
and answers on four 64-bit response lanes, with a management and completion interface on the south edge.
The adapter chip carries two units, one for each port. Each is built in ASAP7 at 1.0 GHz as one filter
partition (`tru_filter`, instance `u_filter`), four count slices (`tru_slice`, `u_slice0` to `u_slice3`,
eight `fakeregfile_128x64` SRAMs each) and the top logic (`tru`).

![assembled top: four count slices with their SRAMs in blue, the filter in orange west of the middle band, the top logic in grey east of it, and the top's routes in colour by layer pair](runs/images/tru_top_assembled.png)

The picture is the routed top of the release run of commit 178f080 (`runs/release-1.0.rst`) on its
315.576 x 210.60 um outline, with its partitions drawn as their outlines and SRAMs, fill and decap left
out (`make readme-image`). The top's routes are green on M2 and M3, red on M4 and M5 and purple on M6 and
M7.

The specification (*Translation retirement unit: specification*), the interface
(*Translation retirement unit: interface*), the integration notes and the design review are in `doc/`.
The run records are in `runs/`.

## Status

The design is not signed off, and release 1.0 has not been made.

Commit c85f794 changes the RTL of the filter and of the top (faults D1 and D2 of the design review). The
filter now reports each allocation and each finished configuration as it queues their responses, so a
kill's context is active at the top, and can complete, a fixed few cycles after its acceptance whatever
the response lanes do, and STATUS[1] ends when the CONFIG's response is queued. A slice result that
finds its merge queue empty bids for its lane from its capture register, so a grant is answered 10
cycles after its offer on an awake unit, and the first grant after an idle period 11 cycles after
its offer. The bench passes every run on this RTL. The slice's RTL is unchanged. The filter and the top
have not yet been laid out and signed off with it, so the committed views and pictures, and every
layout figure below, are still those of the RTL before c85f794.

The release run of record, on the RTL before that change, is one
`make signoff` from a clean clone of commit 178f080 and an empty build folder (`runs/release-1.0.rst`):

- `tru_slice` and `tru_filter` read SIGNOFF PASS (29 and 28 checks passed, their committed views equal
  to the rebuilt ones byte for byte);
- the top routed clean and did not read SIGNOFF PASS. Its `rebuilt` check failed, since the committed
  views of the top came from the eleventh pass's build and the top does not yet rebuild alike (below).
  Its `electrical` check failed only on the pending row of the slow net that this run repaired, which
  was therefore no longer needed. Its slack, clocks, IR, LVS, routing, bench, gate-level and mutant checks
  passed, and so did DRC, levels, goals and record: `SIGNOFF FAIL tru (not signed off): 29 passed;
  failed: electrical, rebuilt`. A second sign-off of the same build from a commit with that pending row
  alone removed read `30 passed; failed: rebuilt`;
- the project's checks on its final netlists passed (SLVT share, outline, channels, starting
  utilization, scan shift, four-state reset, idle power), except flat timing: hold -9.6 ps in the shift
  mode at FF and 25 budget items.

Commit 16ebeb5 takes the leaves of the top's balancing step in the order of their names, and the views of the top committed now come from a
scratch build of that flow (`runs/twelfth-pass.rst`). The slow net's pending row is gone from the list.

The top's figures below are the eleventh pass's scratch build's (commit 4e82a5d, the fourth round in
`runs/eleventh-pass.rst`) except where a row names the release run of 178f080. The partitions' figures
are those of both release runs, which are equal. The bench's figures do not change with the layout.

| target | limit | measured | run |
|---|---|---|---|
| grant response latency, from the offer (cycles) | at most 11 | 11 for the first grant after an idle period, 10 on an awake unit (RTL of c85f794) | bench `latency` |
| completion latency (cycles) | at most 14 | 12 | bench `latency` |
| sustained rate, uniform pages (updates per cycle) | at least 4.0 with 8 shootdowns in flight | 4.00 with 6 in flight (open: `CONTEXTS` = 6) | bench `workload` |
| sustained rate, grants on two lanes only and on all four | at least 4.0 | 4.00 and 4.00 | bench `workload` |
| shootdown contexts | 8 planned, 4 to 16 accepted | 6 | `runs/contexts.rst` |
| placed size, all levels | about 110,000 cells | 99,629 by the sign-off's count without buffers and ties (top 17,651, filter 23,886, four slices 14,523 each); 107,300 synthesized | levels check of `tru` |
| SRAM macros | 32 | 32 | `tru_slice` macros check |
| die area | at most 67,700 um² | 66,460 um² (315.576 x 210.60 um) | `tru` goals |
| die aspect, width to height | 1.495 to 1.505 | 1.4985 | `tru` goals |
| starting utilization | slices 54%, filter 58% | 53.9%, 57.7% | `make utilization` |
| channels between partitions | at most 12 um | 10.73, 11.14, 11.88 and 11.88 um (the routed top) | `make channels` |
| setup at SS with 5% OCV, both modes | at least 0 | slice +12.8 ps, filter +0.46 ps, top +22.6 ps | sign-off of each level |
| hold at SS and FF, both modes | at least 0 | slice +3.4 ps, filter +1.5 ps, top +3.9 ps (at FF) | sign-off of each level |
| port budgets, 400 ps west and 550 ps south | met | in the top's setup and hold above | `tru` slack check |
| port register skew at SS | within 50 ps of the mean | slice 14.3 ps, filter 32.1 ps, top 44.2 ps (47.5 ps at TT, 49.7 ps at FF) | sign-off of each level |
| clock pin slew at TT | at most 60 ps | slice 20.5 ps, filter 34.9 ps, top 43.6 ps | sign-off of each level |
| signal slew at SS | at most 320 ps | slice 271.1 ps, filter 299.5 ps; top: no pin over 320 ps in the release run of 178f080 (356.2 ps at 1 pin in the eleventh pass's build) | sign-off of each level, `electrical` |
| signal layers | slice M1 to M5, filter M1 to M6, top M1 to M7 | pass at every level | routing check of each level |
| SLVT share | at most 28% per level | slice 1.0%, filter 3.8%, top 2.5% | `make slvt` |
| static IR drop inside a partition (estimate) | at most 1% | slice 0.83%, filter 0.37% | sign-off of each partition |
| static IR drop in the top grid (estimate) | at most 2% | 1.96% (the worst rail) | `tru` ir check |
| idle standard-cell power | at most 15% of sustained | 10.1% (4.236 over 42.135 mW) | `make idle-power` |
| flat timing across the levels, both modes | at least 0 | release run of 178f080: setup +17.0 ps at SS; hold +0.3 ps (functional) and -9.6 ps (shift) at FF, open | `make flat-timing` |
| partition budgets in every placed copy | every item met | release run of 178f080: 25 items fail, open | `make flat-timing` |
| scan shift through every chain | every chain | pass, 27,119 flops on 24 chains | `make scan-sim` |
| four-state reset, control outputs | none unknown | none of 99 unknown | `make reset-sim` |
| DRC, LVS, equivalence, gate-level bench | pass | pass at every level | sign-off of each level |
| line and branch coverage | at least 90% per level | 100% and 100% at every level | `runs/coverage.rst` |
| mutants killed | 26 of 30 and 14 of 20 | slice 26 and 18, filter 28 and 16, top 30 and 20 | `runs/mutants.rst` |
| sign-off verdict, one rebuild | SIGNOFF PASS at every level | not met: the release run of 178f080 gave slice PASS and filter PASS, and the top failed its rebuilt check and a pending row that the run made removable | `make signoff`, `runs/release-1.0.rst` |

Timing figures of the slice, and of every path through its SRAMs, rest on the SRAM's typical-only model
with a 10% derate, and power and drop figures on 3 mW for each SRAM. They are estimates.

Closed: the specification and the review table, two Murphi models (no error found), the reference
model, full-size RTL of every level (frozen), the bench (twelve runs, all passing), mutants and coverage
in CI at every level, constraints for both modes at every level, the flow from synthesis to GDS and the
hand-off views at every level, the outline at 1.5:1 inside the specification's area, both partitions
signed off on it, the top routed on it with setup, hold, port skew, slew, drop and LVS passing, and the
project's own checks (SLVT share, channels and starting utilization, scan shift, four-state reset, idle
power, flat setup; flat hold passes in the functional mode and misses in the shift mode), each seen to fail on a bad input (`make physical-cases`, `make sim-cases`).

Open:

- release 1.0: the release run of 178f080 signed off both partitions; the top failed its `rebuilt` check
  and the pending row of its repaired slow net. On this machine the partitions took about 3 h side by
  side with their sign-offs, slowed by scratch runs beside them, and the top's stages 1 h 23 min before
  its sign-off (`runs/release-1.0.rst`).
- the top does not yet rebuild alike: across machines the first release run's tree stage read +4.3 ps
  where the ninth pass's record reads +4.1 ps from the same inputs, and on one machine its global-route
  stage took the port registers' late leaves in the order of their database handles' addresses, which
  changes from run to run (a rebuild from the same tree database read the port registers 48.9 ps from
  their mean where the eleventh pass's build read 33.6 ps; `runs/twelfth-pass.rst`). Commit 16ebeb5 takes
  them in the order of their names. The committed views of the top come from one scratch build of that
  flow; no two builds of it have yet been compared. The partitions rebuild byte for byte.
- flat timing: hold misses by 9.6 ps in the shift mode at FF, from the last scan register of chain 0 to
  `scan_out[0]`, and 25 budget items fail. The top's tree clocks the registers that capture the
  partitions' outputs late against the partitions' registers, about 135 ps at FF on the worst path, since
  its branches along the channels are slowed by wire, which falls less from SS to FF than the partitions'
  trees do (`runs/twelfth-pass.rst`). Neither a tree balanced at both corners nor budgets derived again
  from the built trees has been run.
- the filter's detailed route is the longest stage (1 h 42 min on 10 threads alone, 2 h 15 min beside the
  scratch runs): it carries two and a half times the slice's wire on the same area (`runs/twelfth-pass.rst`).
- thin margins: the filter's setup (+0.46 ps), the top's port register skew at FF (49.7 of 50 ps), the
  top's hold (+3.9 ps at FF) and the top grid's drop (1.96% against 2%).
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
| `make test` | the CI checks (`.ci/run` calls it): `signoff run --only lock,design,bench,mutants,coverage` at every level, the bench's bad inputs (`make bench-cases`), the slice and filter flows through placement, the floorplan check and `signoff run --early` at every level |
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

`build/` holds every result and is not committed. A stage reruns when the content of its inputs changes.
Each level's stages run on the thread count of its recorded runs (`tru_slice` 4, `tru_filter` 10, `tru` 14,
in `flow/flow.mk`), since the placer and the routers repeat a run exactly only at one count. `THREADS` on
make's command line sets every level.
