# Merula-RAP

Merula-RAP is the remote read aggregation proxy of a node-controller chiplet. Eight mesh-stop ports send
reads that miss to remote memory. Reads of one 64 B line merge into one remote request, and the returned line
and its coherence state go back to every waiter. The block is built in ASAP7 at 900 MHz as two levels: the
port partition `rap_port`, hardened once and placed eight times, and the top `rap_top`, which holds the
arbiter, the lookup with its pending-line table, the waiter lists, the fan-out, the remote interface and all
16 SRAMs.

![Routed top of layout top-39](doc/images/rap_top.png)

![Routed partition of run port-final-07s](doc/images/rap_port.png)

Both pictures are generated: the top's by `make readme-image`, the partition's by `make final-port`
(`build/port/rap_port_final.png`).

The design is **not signed off**, and no release has been made. The RTL changed after its freeze
at commit 7a1535f for one design bug: returns of reads made before a px reset could be claimed for
new entries (mended at commit 038ebe3). The last whole `make signoff`, of commit 99b24dc on that RTL,
built both levels (layout top-39) and ended with the partition in `SIGNOFF PASS` (run port-final-08s)
and the top in `SIGNOFF FAIL` (run top-39s): setup, hold, DRC, LVS and the drop pass there, and the
top fails on port register skew and clock pin slew, on two lookup-rate goals, and on a pending row
that the drop no longer needs. Every figure below is of that run unless its row says otherwise,
and `signoff/pending` lists every open sign-off item with its figure. Figures from the top's own
flow rest on typical-only SRAM views derated by 10%, so they are estimates.

## Targets and results

| target | limit | result | run (RTL commit) | state |
|---|---|---|---|---|
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks passed; setup +64.6 ps, hold +7.5 ps, drop 0.25% | port-final-08s (038ebe3) | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`, 26 checks passed; clocks and ir failed, goals open | top-39s (038ebe3) | open |
| top cells of its own | at most 154,200 at sign-off | 51,235 at sign-off | top-39s (038ebe3) | met |
| partition cells | about 22,000 | 21,831 at sign-off | port-final-08s (038ebe3) | met |
| setup and hold, both modes, SS, TT and FF | met at sign-off | every setup and hold item passes (45 of 45), and the electrical check (13 of 13); worst setup 0.0 ps (func, SS), worst hold +3.5 ps (shift, FF) at sign-off | top-39s (038ebe3) | met |
| clock checks, top | port registers within 5% of the period of the mean; clock pin slew at most 60 ps at TT | 9 of 13 items pass; clk_px port registers 79.5 ps from the mean at SS and 63.2 ps at TT (54.1 ps at FF), 11 and 5 of 40 over; slew 80.0 ps at TT on 394 pins | top-39s (038ebe3) | missed |
| router markers, DRC, LVS | none | 0 router markers after the finish; drc and lvs pass | top-39, top-39s (038ebe3) | met |
| static IR drop | 0.5% partition, 2.5% top | 0.25% partition; top 2.34% on VDD (14.7 mV) and 1.89% on VSS at SS | port-final-08s, top-39s (038ebe3) | met |
| trunk, root to each regional gate | at most 250 ps, spread at most 25 ps | 229.2 ps and 2.1 ps at SS, 148.2 ps and 2.2 ps at FF | `make trunk-report-top`, top-39 (038ebe3) | met |
| clk_px insertion and skew across all partitions | at most 600 ps and 100 ps | 560.7 ps; 10.5 ps across the partitions, 333.2 ps over every clk_px register | `make check-targets`, top-39 (038ebe3) | skew over all registers missed |
| clk_d2d insertion and skew | at most 350 ps and 80 ps | 230.9 ps and 69.8 ps | `make check-targets`, top-39 (038ebe3) | met |
| clk_px flops behind a regional gate | at least 95% | 98.93% | `make check-targets`, top-39 (038ebe3) | met |
| SLVT share | at most 25% | 8.30% | `make check-targets`, top-39 (038ebe3) | met |
| partition utilization, top channels | 58%; at most 12 um | 58.8%; 11.88 um | `make check-targets`, top-39 (038ebe3) | met |
| flat timing across the hierarchy | no negative slack | func setup at SS -36.4 ps (the ring reset's crossing into port 7), met at FF; func hold met; shift hold -7.2 ps at SS, -15.6 ps at FF (the ring node's px reset echo inside the partitions) | `make check-targets`, top-39 (038ebe3) | missed |
| port edge to crossing write, return buffer to first beat | at most 10 and 9 cycles | 9 and 9 | `make latency-budgets` in `make signoff` of 99b24dc (038ebe3) | met |
| control outputs known after reset, in four states | no unknown valid, credit or frame output from the eighth cycle after its domain's reset | `idle_wake` and `reset_px`, with the stale-return cases, pass | `make four-state` in `make signoff` of 99b24dc (038ebe3) | met |
| remote throughput (`remote_gbps`) | at least 32 | 32.00 | top-39s (038ebe3) | met |
| one request per cycle into the lookup | every stream | 1.001 over four banks and over four sets, 0.998 on one line, 0.76 over eight sets of one bank in the burst run's order; 5 of 64 random-bank draws over 255 cycles, slowest 0.987 | top-39s (038ebe3) | eight-set and random-bank goals missed |
| coverage and mutants | 90%; 85% of 30 | pass at both levels | top-39s, port-final-08s (038ebe3) | met |
| scan chains | every chain shifts | 16 chains through 55,055 scan flops and 32 lockup latches | `make scan-sim-top`, top-39 (038ebe3) | met |

## What is closed and what is open

Closed: the specification, interface and review table; the RTL with its stale-return mend; the
testbench with its runs, which catch the stale returns on the RTL of 7a1535f; a routed top of the
present RTL (layout top-39) with no router marker, whose setup, hold, electrical, DRC, LVS and drop
checks pass at sign-off; the flow's pin plan with every clock pin, clk_ring's too, at the south-edge
center (`make check-top-pins`); the top's abstract with its M9 supply pins clear of the obstruction
(`make check-supply-pins`); the finish's hold check at SS and FF in both modes; `make signoff`
running the four-state runs and the latency budgets among its own checks; the hand-off set and
integration notes (`make handoff`, built from layout top-39). Run top-39 records how the top was
brought to route and meet timing on the present RTL.

Open, each with its figure in `signoff/pending` and its runs:

- Port register skew of `clk_px` at SS and TT: the top registers' counters, which feed ports, are
  clocked 79.5 ps (SS) and 63.2 ps (TT) ahead of the mean arrival, against 55.6 ps. The top's trees
  run later on layout top-39 (latest register 560.7 ps against 492.5 ps on top-37c), which met the
  check at every corner.
- Clock pin slew at TT: 80.0 ps against 60 ps on 394 pins, leaf nets of the fan-out and lookup trees
  (run top-39s); sizing the leaf drivers up and smaller leaf clusters were probed and did not fix it
  (run top-38); clk_px skew over every register 333.2 ps, 10.5 ps across the partitions.
- Run top-39s also failed the ir check on the pending row for the top's drop on VDD, which the
  drop of 2.34% no longer needs; the row is removed in the commit after that run.
- Flat timing: func setup at SS -36.4 ps on the ring reset's crossing from the top's synchronizer
  into port 7's px synchronizer. The flow times that crossing only to the partition's pin, and hold
  repair at global route left delay cells on its repeaters (run top-39). Shift hold inside the
  partitions -7.2 ps and -15.6 ps; budgets derived from the routed top fixed it in run flat-01 but
  cost the top 31 ps and did not converge in one round, so they are not in main.
- The partition's abstract keeps its M6 supply pins under the obstruction: freed, they let the top's
  router use them as tracks (run top-37f, first try).
- In the integration notes, the lockup latches of each scan chain and two timing probes of the
  hand-off SDC are of layout top-36; no run has repeated them on layout top-39.
- The repair at global route runs without buffering against crosstalk, which no check of this
  project analyses.
- The bench's stale-return cases reset_stale_a to reset_stale_d, which the run reset_px goes on
  with, pass on the RTL of 038ebe3 (`make bench`, seed 1; seeds 2 to 4 by hand), DROPS after the px
  reset included, and fail on the RTL of 7a1535f (run bench-38). No run answers a read made before a link
  reset between the end of a px reset's drain and `px_ready`, so whether DROPS counts that drop is
  untested.
- The lookup misses one request per cycle on some draws of 256 new lines in random banks and sets.
  In the burst run 5 of 64 draws take 286.0 or 287.0 ns from the first to the last remote request
  against 285.3 ns (run top-39s and `make bench`, seed 1; 9 of 64 at seed 2 and 7 of 64 at seed 3,
  the slowest 288.0 ns). The run notes each such draw and passes, and the sign-off goal on
  `burst_random_banks_missed` (at most 0) fails on 5; run lookup-01 records the cause and three
  changes to the lookup that did not fix it.
- The eight-set lookup rate (0.76); retried requests have no bound on their wait (376 cycles
  measured at most in the bench, design review row 20); in run top-39s the top's mutant 13
  (`return_pending` stuck at 1 into the clock control's `crossing_pending`) is caught only by the
  gate-cell bench, which a release run does not count.

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, Yosys,
KLayout's Python module and the team's synthesis, place-and-route, simulation and equivalence tools, which
`tools/` names and describes with their versions (see `tools/README.rst`). The project's sign-off is the `signoff` command
(version 1.6d), which must be installed on the machine; only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its twelve runs, with the probes bound |
| `make latency-budgets` | counts both latency budgets in `clk_px` cycles and fails over a limit |
| `make four-state` | two bench runs in a four-state simulator |
| `make model` | runs the Murphi models of the protocol and of the lookup pipeline with Rumur (outside CI) |
| `make place-port`, `make final-port` | partition: synthesis, floorplan, scan, grid, placement; then clock tree, routing, fill and GDS |
| `make port-views`, `make port-final-views` | partition's LEF and Liberty per corner, placed and routed |
| `make place-top` | top: synthesis on the partition's routed views, floorplan with trunk, scan, grid, placement, and the trunk routed on its own |
| `make final-top` | top: clock tree, global and detailed routing, finish, GDS with the partition merged, views |
| `make trunk-report-top` | root to each regional gate on the routed database |
| `make test-finish-hold` | the finish's hold scan on its bad case, an input that misses hold at SS alone |
| `make check-targets` | flat timing in both modes at SS and FF, clock insertion and skew (`make clock-insertion-fast` at FF), gating and SLVT shares, partition utilization, top channels |
| `make check-top-pins` | the top's placed pins: edges, layers, the south edge's order and every clock pin at the south-edge center |
| `make scan-sim-port`, `make scan-sim-top` | shift a pattern through every scan chain of the stitched netlists |
| `make handoff` | builds the hand-off set of both levels: GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC per mode and corner, pin tables, the trunk report and a table of clock and IR figures |
| `make check-port-views`, `make test-handoff` | the partition's Liberty views against its own timing at each corner; the hand-off checks' bad cases |
| `make check-supply-pins` | both supplies of the top's LEF on M9, every shape there clear of the M9 obstruction |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and the project's own checks (`make own-checks`) |
| `make own-checks`, `make test-own-checks` | the target checks, trunk report, top scan shift, four-state runs and latency budgets, each run and each failing the target; their bad case, a bench with unknown response valids |
| `make check` | the test command, which CI runs on every landing: the bench, coverage and mutants through sign-off, the partition's flow to its routed views with its checks, equivalence and scan shift, top synthesis, the bad cases of every own check, and the early sign-off of both levels |

Build results go to `build/`, which is best made a link to a cache folder. Every stage is redone when the
content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, budgets and the verification plan
- `doc/interface.rst`: ports, messages, credits, ordering rules and registers
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/design_review.rst`: faults found in the plan and since, and what covers each
- `doc/floorplan.rst`: the top floorplan's derivation
- `doc/protocol_models.rst`: the protocol models and their findings
- `runs/`: the table of runs and a record of each run that decided something
