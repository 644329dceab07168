# Translation retirement unit (TRU)

The TRU counts the references that remote hosts hold to the 16,384 pages of 2 MiB in a memory-pooling
fabric adapter's 32 GiB, refuses new references into a range that is being reclaimed, and reports when
such a range holds no reference any more. It takes four 128-bit request lanes from one x16 fabric port
and answers on four 64-bit response lanes, with a management and completion interface on the south edge.
It is built in ASAP7 at 1.0 GHz as one filter partition (`tru_filter`, instance `u_filter`), four count
slices (`tru_slice`, `u_slice0` to `u_slice3`, eight `fakeregfile_128x64` SRAMs each) and the top logic
(`tru`).

![routed count slice: eight SRAMs in four bays along the north edge, pipeline logic along the band edge](runs/images/tru_slice_final.png)

The specification is in `doc/plan.rst` (structure, floorplan, budgets, clocking) and `doc/interface.rst`
(ports, messages, registers and every outcome). `doc/design_review.rst` keeps the faults found in the plan
and the test that covers each one.

## Status

The design is not signed off. Both partitions are: `tru_slice` and `tru_filter` each read SIGNOFF PASS in a
whole sign-off run of this pass (28 and 27 checks passed). The filter now repairs setup at placement
(-10.9 ps at SS, -50.6 ps before), and both partitions' minimum-delay budgets come from the earliest placed
copy at FF (filter inputs 10 ps, outputs of both -3 ps). The top was rebuilt on their new views, with its
port register list aligned with the sign-off's (277 registers), balanced in rounds on the global routes,
and buffers beside the partitions' long output pins. Its whole sign-off run reads SIGNOFF OPEN with 28 checks passed: setup
(+10.8 ps), hold (+2.7 ps), the port register skew (48.4 ps at SS; 74.1 ps before), the static drop, drc, lvs,
equivalence, the rtl check, the gate-level bench, mutants and the levels check pass; open are the clock
slew at one clock pin (65.3 ps at TT against 60) and the signal slew at two pins (335.8 ps at SS against
320; seven pins and 369.2 ps before), each of which needs the top routed again. Flat timing on the final
netlists now meets setup and hold in both modes (+13.1 ps and +2.7 ps); only its budget items fail. The
stages' thread counts were found to have been 4 wherever make ran without `THREADS` on its command line,
whatever the level's count; they now follow it. The RTL is frozen (`runs/sixth-pass.rst`), and the outline
is 309.528 x 216.54 um (67,025 um²). Figures come from commit af3b262 and `runs/seventh-pass.rst`.

| target | limit | measured | run |
|---|---|---|---|
| grant response latency (cycles) | at most 11 | 11 | bench `latency` |
| completion latency (cycles) | at most 14 | 12 | bench `latency` |
| sustained rate, uniform pages (updates per cycle) | at least 4.0 | 4.00 with 6 shootdowns in flight | bench `workload` |
| sustained rate, grants on two lanes only | at least 4.0 | 4.00 (3.96 before the merge and ready changes of c090dc1) | bench `workload` |
| sustained rate, grants on all four lanes | at least 4.0 | 4.00 | bench `workload` |
| shootdowns in flight in the sustained run | 8 | 6 (open: `CONTEXTS` = 6) | `runs/contexts.rst` |
| setup and hold slack, both modes, SS and FF, `tru_slice` | at least 0 | 8.2 ps and 4.5 ps | `runs/seventh-pass.rst` |
| setup and hold slack, both modes, SS and FF, `tru_filter` | at least 0 | 6.3 ps and 3.0 ps | `runs/seventh-pass.rst` |
| setup and hold slack, both modes, SS and FF, `tru` (partitions by their derated views) | at least 0 | 10.8 ps and 2.7 ps | `runs/seventh-pass.rst` |
| clock pin slew at TT | at most 60 ps | slice 43.3 ps, filter 44.2 ps, top 65.3 ps at 1 of 7,420 pins (open) | `runs/seventh-pass.rst` |
| signal slew at SS | at most 320 ps | slice 294.7 ps, filter 283.2 ps, top 335.8 ps at 2 pins (open; 369.2 ps at 7 before) | `runs/seventh-pass.rst` |
| port register skew | within 50 ps of the mean | slice 16.7 ps, filter 32.4 ps, top 48.4 ps at SS (277 registers; 74.1 ps before) | `runs/seventh-pass.rst` |
| static IR drop inside a partition | at most 1.0% | slice 0.89%, filter 0.32% | `runs/seventh-pass.rst` |
| static IR drop, whole die | at most 2% | 1.20% on VDD, 1.07% on VSS | `runs/seventh-pass.rst` |
| DRC, LVS, equivalence, rtl check, gate-level bench | pass | pass at every level | `runs/seventh-pass.rst` |
| partition insertion delay at SS | one target (365 ps) | slice 373.7 ps, filter 362.3 ps | `runs/second-pass.rst` |
| SRAM clock lead at FF (R9) | about 40 ps | 21.0 to 37.9 ps | `runs/second-pass.rst` |
| top registers against partition registers (tree stage) | balanced | +6.6 ps at FF, +48.8 ps at SS | `runs/second-pass.rst` |
| top global route | no overflow | 0 overflows | `runs/seventh-pass.rst` |
| placement at SS, ideal clock | at least -50 ps | top -16.6 ps, slice -22.8 ps, filter -10.9 ps | `runs/seventh-pass.rst` |
| top detailed route | no marker | 0 markers (17.6 min on 14 threads) | `runs/seventh-pass.rst` |
| idle standard-cell power | at most 15% of sustained | 9.9% (4.163 over 42.044 mW) on the final netlists | `runs/seventh-pass.rst` |
| scan shift through every chain | every chain | 24 chains, 27,119 flops, by level and flat (final netlists) | `runs/seventh-pass.rst` |
| four-state reset, control outputs | none unknown | none of 99 unknown (RTL and the final netlists) | `runs/seventh-pass.rst` |
| flat timing across the levels | 0 | final netlists: +13.1 ps setup at SS, +2.7 ps hold at FF, in func and shift; 26 budget items (open) | `runs/seventh-pass.rst` |
| SLVT share | at most 28% per level | slice 0.9%, filter 1.5%, top 2.5% (final) | `runs/seventh-pass.rst` |
| channels between partitions | at most 12 um | 11.32, 11.63, 11.88 and 11.88 um | `runs/seventh-pass.rst` |
| line and branch coverage | at least 90% per level | 100/100 at every level | `runs/second-pass.rst` |
| mutants | 26 of 30 and 14 of 20 | slice 26/18, filter 28/16, top 30/20 | `runs/sixth-pass.rst`, `runs/mutants.rst` |

Closed: the specification and review table, two Murphi models (no error found), the reference model,
full-size RTL of every level (frozen), the bench (twelve runs, all passing at every level), mutants and
coverage in CI at every level, constraints for both modes at every level, the flow from synthesis to GDS and
hand-off views at every level, the sign-off of both partitions (SIGNOFF PASS), setup, hold, port register
skew, static drop, drc and lvs in the top's sign-off, the placement bar at every level (the filter's
placement now repairs setup), minimum-delay budgets from the earliest placed copy at FF, the top's
detailed route, flat setup and hold in both modes, and the project's own checks: SLVT share, channels and
starting utilization, scan shift, four-state reset and the idle-power ratio, each seen to fail on a bad
input (`make physical-cases`, `make sim-cases`). The views stage's derated checks and the top floorplan's
pin-piece check were each seen to fail on a bad input (`runs/sixth-pass.rst`).

Open, each with its reason in `signoff/pending` or the run records:

- the top's clock slew at one clock pin (65.3 ps at TT against 60, `u_mgmt.filter_ready_q[1]_reg`, 20 um
  from the rest of its leaf) and its signal slew at two pins (335.8 ps at SS against 320, at the far end of
  148 and 176 um nets from placement repeaters); each needs the top routed again, which its ECO stage does
  not do;
- flat timing's budget items on the final netlists (26): the budgets follow the earliest placed copy at FF,
  and the built trees' skew between the top's registers and each partition's mean clock is not in them
  (outputs that need down to -53.7 ps, the filter's request inputs at -15.0 ps against 10);
- the common partition insertion target of 365 ps, which costs both partitions about 100 ps of pad
  buffers;
- a routed ECO that routes only the changed nets; three whole reroutes of the top ended worse than they
  began, so the top's ECO stage swaps thresholds alone;
- eight shootdowns in flight (`CONTEXTS` is 6, the value nearest the planned size; 99,629 placed cells
  at all levels).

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
| `make flat-timing` | flat timing of the final netlists at SS and FF in both modes: worst paths (`setup.rpt`, `hold.rpt`), the budget table with each item's figure, limit and result (`budget.txt`) and each boundary bus (`boundary.txt`) in `build/flat/6_final/MODE_CORNER`, and every verdict in `build/flat/6_final/summary.txt` |
| `make signoff` | all of the above, then `signoff run` at every level and the project's own checks (`make signoff-extra`) |
| `make model` | both Murphi models (outside CI) |
| `python3 model/tru_ref.py` | the reference model's self-test, and regenerates `tests/cases/tru_directed.hex` |
| `signoff run signoff/tru.toml --only bench` | the bench at the top level |
| `make bench-cases` | the bench's idle and collisions runs on the RTL, then on each bad input in `tests/cases` that their slice clock and round-robin checks must catch |

`build/` holds every result and is not committed. A stage reruns when the content of its inputs changes.
Each level's stages run on the thread count of its recorded runs (`tru_slice` 4, `tru_filter` 4, `tru` 14,
in `flow/flow.mk`), since the placer and the routers repeat a run exactly only at one count; `THREADS` on
make's command line sets every level.
