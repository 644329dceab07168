# Translation retirement unit (TRU)

The TRU counts the references that remote hosts hold to the 16,384 pages of 2 MiB in a memory-pooling
fabric adapter's 32 GiB, refuses new references into a range that is being reclaimed, and reports when
such a range holds no reference any more. It takes four 128-bit request lanes from one x16 fabric port
and answers on four 64-bit response lanes, with a management and completion interface on the south edge.
The adapter chip carries two units, one for each port. Each is built in ASAP7 at 1.0 GHz as one filter
partition (`tru_filter`, instance `u_filter`), four count slices (`tru_slice`, `u_slice0` to `u_slice3`,
eight `fakeregfile_128x64` SRAMs each) and the top logic (`tru`).

![assembled top: four count slices with their SRAMs in blue, the filter in orange west of the middle band, the top logic in grey east of it, and the top's routes in colour by layer pair](runs/images/tru_top_assembled.png)

The picture is the routed top of the rebuild of commit c85f794 (`runs/thirteenth-pass.rst`) on its
315.576 x 210.60 um outline, with its partitions drawn as their outlines and SRAMs, fill and decap left
out (`make readme-image`). The top's routes are green on M2 and M3, red on M4 and M5 and purple on M6 and
M7.

The specification (*Translation retirement unit: specification*), the interface
(*Translation retirement unit: interface*), the integration notes and the design review are in `doc/`.
The run records are in `runs/`.

## Status

The design is not signed off, and release 1.0 has not been made.

Commit c85f794 changes the RTL of the filter and of the top (faults D1 and D2 of the design review). The
filter reports each allocation and each finished configuration as it queues their responses, so a kill's
context is active at the top, and can complete, a fixed few cycles after its acceptance whatever the
response lanes do, and STATUS[1] ends when the CONFIG's response is queued. A slice result that finds its
merge queue empty bids for its lane from its capture register, so a grant is answered 10 cycles after its
offer on an awake unit, and the first grant after an idle period 11 cycles after its offer. The slice's RTL
is unchanged.

The fourteenth pass (`runs/fourteenth-pass.rst`) added a routed retiming stage, a route of the changed nets
with every other wire held, routed settings for a level's ECO stage, and a per-corner judgement of port
register skew to the flow, and tried them on a copy of the rebuild below. Retimed, the filter passed sign-off's
slack and clocks checks (setup +5.2 ps, hold +0.9 ps, at 9ead4e7) and failed its routing and DRC checks on M3
corner-to-corner spacings between rerouted clock leaf nets and held nets, which the held route cannot yet route
again. No level retimes, so every figure below is still the rebuild's, and the committed views are its views.
The slice's and the filter's routed stages, run again on the changed scripts, wrote databases equal byte for
byte to the rebuild's (at 5b8cdd1).

Every level was rebuilt with `make -j2 all` from a clean clone of c85f794 on an empty build folder, and
signed off on that build from later commits, which add the bench's new checks, documents, the committed
views and pictures, pending rows and recorded figures, none of them an input of a layout stage
(`runs/thirteenth-pass.rst`). The figures below are that rebuild's, except where a row names another run:

- `tru_slice` reads SIGNOFF PASS (29 passed) at 5998008, and its views equal the committed ones byte for
  byte;
- `tru_filter` reads SIGNOFF OPEN at bfdbc56 (26 passed; open: slack, clocks). It misses setup by 10.0 ps at
  SS, hold by 6.7 ps at FF and port register skew by 7.8 ps, all at its boundary registers; the earlier builds
  of the filter passed, and threshold swaps alone did not close it on a copy of the routed filter;
- `tru` reads SIGNOFF OPEN at 23dc3d2 (28 passed; open: clocks, levels). It meets setup (+28.5 ps) and hold
  (+0.7 ps), and misses one clock pin's slew (69.5 ps at TT against 60) and port register skew at TT and FF
  (54.5 and 62.3 ps against 50), both at registers of `u_mgmt`; `levels` is open because the filter is;
- the project's checks on the final netlists pass (SLVT share, outline, channels, starting utilization,
  scan shift, four-state reset, idle power 10.4%), except flat timing: hold -5.9 ps at FF in both modes and
  28 budget items.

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
| setup at SS with 5% OCV, both modes | at least 0 | slice +12.8 ps, filter -10.0 ps (open), top +28.5 ps | sign-off of each level |
| hold at SS and FF, both modes | at least 0 | slice +3.4 ps, filter -6.7 ps (open), top +0.7 ps (at FF) | sign-off of each level |
| port budgets, 400 ps west and 550 ps south | met | in the top's setup and hold above | `tru` slack check |
| port register skew at SS | within 50 ps of the mean | slice 14.3 ps, filter 57.8 ps (open), top 42.6 ps (54.5 ps at TT and 62.3 ps at FF, open) | sign-off of each level |
| clock pin slew at TT | at most 60 ps | slice 20.5 ps, filter 38.1 ps, top 69.5 ps at one pin (open) | sign-off of each level |
| signal slew at SS | at most 320 ps | slice 271.1 ps, filter 277.7 ps, top 281.8 ps | sign-off of each level, `electrical` |
| signal layers | slice M1 to M5, filter M1 to M6, top M1 to M7 | pass at every level | routing check of each level |
| SLVT share | at most 28% per level | slice 1.0%, filter 2.6%, top 1.2% | `make slvt` |
| static IR drop inside a partition (estimate) | at most 1% | slice 0.83%, filter 0.31% | sign-off of each partition |
| static IR drop in the top grid (estimate) | at most 2% | 1.09% (VSS, the worse rail) | `tru` ir check |
| idle standard-cell power | at most 15% of sustained | 10.4% (4.398 over 42.427 mW) | `make idle-power` |
| flat timing across the levels, both modes | at least 0 | setup +17.0 ps at SS; hold -5.9 ps at FF in both modes, open | `make flat-timing` |
| partition budgets in every placed copy | every item met | 28 items fail, open | `make flat-timing` |
| scan shift through every chain | every chain | pass, 27,133 flops on 24 chains | `make scan-sim` |
| four-state reset, control outputs | none unknown | none of 101 unknown | `make reset-sim` |
| DRC, LVS, equivalence, gate-level bench | pass | pass at every level | sign-off of each level |
| line and branch coverage | at least 90% per level | 100% and 100% at every level | sign-off of each level |
| mutants killed | 26 of 30 and 14 of 20 | slice 26 and 18, filter 28 and 16, top 30 and 20 | sign-off of each level, `runs/mutants.rst` |
| sign-off verdict, one rebuild | SIGNOFF PASS at every level | not met: slice PASS, filter OPEN, top OPEN | `runs/thirteenth-pass.rst` |

Timing figures of the slice, and of every path through its SRAMs, rest on the SRAM's typical-only model
with a 10% derate, and power and drop figures on 3 mW for each SRAM. They are estimates.

Closed: the specification and the review table, two Murphi models (no error found), the reference
model, full-size RTL of every level (frozen, with the two mends of c85f794), the bench (twelve runs, all
passing), mutants and coverage in CI at every level, constraints for both modes at every level, the flow
from synthesis to GDS and the hand-off views at every level, the outline at 1.5:1 inside the
specification's area, the slice signed off on it, the filter and the top routed on it with DRC, LVS, slew
and drop passing, and the project's own checks (SLVT share, channels and starting utilization, scan shift,
four-state reset, idle power, flat setup), each seen to fail on a bad input (`make physical-cases`,
`make sim-cases`).

Open:

- the filter's boundary: setup -10.0 ps at SS on seven endpoints, the worst an input through hold buffers, hold -6.7 ps at FF
  into the dispatch credit registers, and one of those registers 57.8 ps from the port registers' mean.
  The top's routed threshold repair, tried on a copy, met hold and skew and left setup at -16.5 ps on five
  credit inputs (`runs/thirteenth-pass.rst`). Their registers hang on the half of the filter's register tree
  that arrives about 30 ps late at both corners, behind up to four hold buffers, so no threshold swap closes
  them. The retiming stage (`flow/retime.tcl`) moves each to a leaf of the earlier half and takes one or two
  hold buffers off; a plain incremental route of the 16 changed nets did not end, since the router also
  reported markers on wires that it had left clean, and the held route (`flow/route_held.py`) routed them
  clean in 2 to 3 min. Signed off, that filter passed slack (+5.2 ps, +0.9 ps) and clocks, and failed
  `routing` on 6 M3 corner-to-corner spacings (2 in the DRC windows) between rerouted clock leaf nets and held
  nets, where the router reports no marker. Releasing those held nets and routing them again crashed the
  global router in the same session, and in fresh sessions round by round it diverged (27, then 123 held nets
  near new routes); leaving the near nets unheld from the start is untried (`runs/fourteenth-pass.rst`). Any
  change of the filter's layout rebuilds the top after it.
- the top's clocks: one clock pin at 69.5 ps at TT on a `u_mgmt` register, and `u_mgmt.config_offered_q[2]_reg`
  54.5 ps (TT) and 62.3 ps (FF) from the port registers' mean. That register's clock crosses a 299.5 um net round
  the filter, whose wire delay falls less from SS to FF than the other branches' cell delay; the global routes
  read it within 29.1 ps at both SS and FF, so only a routed stage sees it, and no leaf within 100 um is
  earlier. The retiming stage would move the slow clock pin to a nearer leaf (slew margin +28.0 ps in a dry
  run). A build of the top on the retimed filter, with both corners judged, balanced the port registers to
  34.1 ps on the global routes and was stopped there. Its hold margin is +0.7 ps at FF.
- release 1.0: not made. The committed views are those of the rebuild of c85f794, committed after it, so a
  `make signoff` from a clean clone can pass `rebuilt` only if every level repeats that build; the slice
  repeated byte for byte in this rebuild and in both release runs, and the filter and the top have not been
  built twice from one commit.
- flat timing: hold -5.9 ps at FF in both modes, from `u_slice2/tot_data[161]_reg` into the counting tree,
  and 28 budget items. The top's tree clocks the registers that capture the partitions' outputs late
  against the partitions' registers, since its branches along the channels are slowed by wire, which falls
  less from SS to FF than the partitions' trees do (`runs/twelfth-pass.rst`). Neither a tree balanced at SS
  as well as FF nor budgets derived again from the built trees has been run.
- the filter's detailed route is the longest stage (2 h 7 min on 10 threads in this rebuild, beside CI and
  the function checks; 1 h 42 min alone in the release run of 178f080): it carries two and a half times the
  slice's wire on the same area.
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

A level listed in `RETIME_LEVELS` (`flow/flow.mk`) runs the routed retiming stage (`flow/retime.tcl`) after its
patch stage, and a level may give its routed stages their own settings in `flow/LEVEL_routed.tcl`; no level
does either yet (`runs/fourteenth-pass.rst`).

`build/` holds every result and is not committed. A stage reruns when the content of its inputs changes.
Each level's stages run on the thread count of its recorded runs (`tru_slice` 4, `tru_filter` 10, `tru` 14,
in `flow/flow.mk`), since the placer and the routers repeat a run exactly only at one count. `THREADS` on
make's command line sets every level.
