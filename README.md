# Merula-RAP

Merula-RAP is the remote read aggregation proxy of a node-controller chiplet. Eight mesh-stop ports send
reads that miss to remote memory. Reads of one 64 B line merge into one remote request, and the returned line
and its coherence state go back to every waiter. The block is built in ASAP7 at 900 MHz as two levels: the
port partition `rap_port`, hardened once and placed eight times, and the top `rap_top`, which holds the
arbiter, the lookup with its pending-line table, the waiter lists, the fan-out, the remote interface and all
16 SRAMs.

![Routed top of run top-37c](doc/images/rap_top.png)

![Routed partition of run port-final-07s](doc/images/rap_port.png)

Both pictures are generated: the top's by `make readme-image`, the partition's by `make final-port`
(`build/port/rap_port_final.png`).

The design is **not signed off**, and no release has been made. The RTL changed after its freeze
at commit 7a1535f for one design bug: returns of reads made before a px reset could be claimed for
new entries (mended at commit 038ebe3). No layout of the present RTL closes yet: four trials of the
top ended 192 to 463 ps short at global route or with router faults (run top-38), so the top has not
been signed off on it, and the picture and the top's figures below are of layout top-37c (RTL of
7a1535f). The partition is signed off on the present commit's tree (run port-final-07s). The last
whole `make signoff`, of commit 95bce9d (layout top-36, runs top-36s), ended with the top in
`SIGNOFF OPEN`. Each figure below names its run and the commit of its RTL; the runs are in
`runs/`, and `signoff/pending` lists every open sign-off item with its figure. Figures from the top's
own flow rest on typical-only SRAM views derated by 10%, so they are estimates.

## Targets and results

| target | limit | result | run (RTL commit) | state |
|---|---|---|---|---|
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks passed; setup +64.6 ps, hold +7.5 ps, drop 0.25% | port-final-07s (038ebe3) | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`, 25 checks passed; size, ir, clocks and goals open | top-36s (7a1535f) | open |
| top cells of its own | at most 154,200 at sign-off | 51,202 at sign-off | top-36s, top-37l (7a1535f) | met |
| partition cells | about 22,000 | 21,831 at sign-off | port-final-07s (038ebe3) | met |
| setup and hold, both modes, SS, TT and FF | met at sign-off | every setup and hold item passes (45 of 45), and the electrical check (13 of 13); +12.1 ps setup and +10.1 ps hold at sign-off (+16.4 ps and +10.1 ps in the flow's own reading) | top-37c-tim, top-37c (7a1535f) | met |
| clock checks, top | port registers within 5% of the period of the mean; clock pin slew at most 60 ps at TT | port registers within the spread at SS, TT and FF (11 of 16 items pass); slew 79.7 ps at TT on 390 pins | top-37c-tim (7a1535f) | port skew met, slew missed |
| router markers, DRC, LVS | none | 6 router markers after the finish of top-37c (none after its route stage); drc and lvs pass on top-36 | top-37c, top-36s (7a1535f) | missed on top-37c |
| static IR drop | 0.5% partition, 2.5% top | 0.25% partition; top 2.71% on VDD (17.1 mV) and 1.89% on VSS at SS (8.32% and 6.78% on layout top-36) | port-final-06r, top-37c-ir (7a1535f) | partition and VSS met, VDD missed |
| trunk, root to each regional gate | at most 250 ps, spread at most 25 ps | 229.0 ps and 5.4 ps at SS, 147.8 ps and 2.1 ps at FF | top-37c (7a1535f) | met |
| clk_px insertion and skew across all partitions | at most 600 ps and 100 ps | 492.5 ps; 10.4 ps across the partitions, 268.4 ps over every clk_px register | top-37c-targets (7a1535f) | skew over all registers missed |
| clk_d2d insertion and skew | at most 350 ps and 80 ps | 186.5 ps and 40.4 ps | top-37c-targets (7a1535f) | met |
| clk_px flops behind a regional gate | at least 95% | 98.94% | top-37c-targets (7a1535f) | met |
| SLVT share | at most 25% | 5.58% | top-37c-targets (7a1535f) | met |
| partition utilization, top channels | 58%; at most 12 um | 58.8%; 11.88 um | top-37c-targets (7a1535f) | met |
| flat timing across the hierarchy | no negative slack | func mode met at SS and FF; shift hold -8.4 ps at SS, -16.9 ps at FF (the ring node's px reset echo inside the partitions) | top-37c-targets (7a1535f) | missed in shift mode |
| port edge to crossing write, return buffer to first beat | at most 10 and 9 cycles | 9 and 9 | `make latency-budgets` on 2e0523e (038ebe3) | met |
| control outputs known after reset, in four states | no unknown valid, credit or frame output from the eighth cycle after its domain's reset | `idle_wake` and `reset_px`, with the stale-return cases, pass | `make four-state` on a4c46d1 (038ebe3) | met |
| remote throughput (`remote_gbps`) | at least 32 | 32.00 | bench of port-final-06r (7a1535f) | met |
| one request per cycle into the lookup | every stream | 1.001 over four banks (bench-37); 0.998 on one line, 0.760 over eight sets of one bank in the burst run's order (bench of port-final-06r); 5 of 64 random-bank draws over 255 cycles, slowest 0.987 (`make bench`, seed 1, 038ebe3) | bench-37, port-final-06r (7a1535f), `make bench` (038ebe3) | eight-set and random-bank goals missed |
| coverage and mutants | 90%; 85% of 30 | pass at both levels; every mutant killed at both levels, top mutant 14 only by the gate-cell bench | top-36s, bench-37 (7a1535f) | met |
| scan chains | every chain shifts | 16 chains through 55,051 scan flops | `make scan-sim-top` on top-34 (7a1535f) | met |

## What is closed and what is open

Closed: the specification, interface and review table; the RTL with its stale-return mend; the
testbench with its runs, which kill every top and partition mutant of the last whole run and catch
the stale returns on the RTL of 7a1535f; the flow's pin plan with every clock pin, clk_ring's too, at
the south-edge center (`make check-top-pins`); the top's abstract with its M9 supply pins clear of
the obstruction (`make check-supply-pins`); the finish's hold check at SS and FF in both modes;
`make signoff` running the four-state runs and the latency budgets among its own checks; the hand-off
set and integration notes (`make handoff`, built from layout top-36).

Open, each with its figure in `signoff/pending` and its runs:

- The top on the present RTL: no trial closed (run top-38). The place-and-route tool takes back
  the first setup repair at global route whole; a second round reached -192.3 ps and -353.5 ps, and
  the route then failed or did not converge. The whole `make signoff` of the present flow has not
  run, so the top's verdict is that of run top-36s, and the top's rows above are of layout top-37c.
- The partition's abstract keeps its M6 supply pins under the obstruction: freed, they let the top's
  router use them as tracks (run top-37f, first try).
- The finish's repair route narrows two held trunk nets (4 Rect Only markers) and leaves 2 shorts
  on M2 (run top-37c); two tries at keeping it off the trunk failed (runs top-37d and top-37e).
- Static IR drop at the top on VDD: 2.71% against 2.5%, at clock leaf buffers in the bay's south
  end below the register files, which the register files' own grid does not reach. Analysed at the
  requirements' 1.5 mW per register file in place of their views' 5.3 mW, the same layout reads
  1.86% (run top-37).
- Clock pin slew at TT: 79.7 ps against 60 ps on 390 pins (run top-37c-tim; the lookup tree's leaf
  nets at 74.5 ps in top-36s); sizing the leaf drivers up and smaller leaf clusters were probed and
  did not fix it (run top-38); clk_px skew over every register 268.4 ps.
- Flat timing in shift mode inside the partitions (hold -8.4 ps and -16.9 ps); budgets derived
  from the routed top fixed it in run flat-01 but cost the top 31 ps and did not converge in one
  round, so they are not in main.
- The bench's stale-return cases reset_stale_a to reset_stale_d, which the run reset_px goes on
  with, pass on the RTL of 038ebe3 (`make bench`, seed 1; seeds 2 to 4 by hand), DROPS after the px
  reset included, and fail on the RTL of 7a1535f (run bench-38). No run answers a read made before a link
  reset between the end of a px reset's drain and `px_ready`, so whether DROPS counts that drop is
  untested.
- The lookup misses one request per cycle on some draws of 256 new lines in random banks and sets.
  In the burst run 5 of 64 draws take 286.0 or 287.0 ns from the first to the last remote request
  against 285.3 ns (`make bench`, seed 1, RTL of 038ebe3; 9 of 64 at seed 2 and 7 of 64 at seed 3,
  the slowest 288.0 ns). The run notes each such draw and passes, and the sign-off goal on
  `burst_random_banks_missed` (at most 0) fails on 5; run lookup-01 records the cause and three
  changes to the lookup that did not fix it.
- The eight-set lookup rate (0.760); retried requests have no bound on their wait (376 cycles
  measured at most in the bench, design review row 20); top mutant 14 is caught only by the
  gate-cell bench, which a release run does not count.

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, Yosys,
KLayout's Python module and the team's synthesis, place-and-route, simulation and equivalence tools, which
`tools/` names and describes with their versions (see `tools/README.rst`). The project's sign-off is the `signoff` command
(version 1.6), which must be installed on the machine; only its `SIGNOFF PASS` counts as signed off.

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
