# Merula-RAP

Merula-RAP is the remote read aggregation proxy of a node-controller chiplet. Eight mesh-stop ports send
reads that miss to remote memory. Reads of one 64 B line merge into one remote request, and the returned line
and its coherence state go back to every waiter. The block is built in ASAP7 at 900 MHz as two levels: the
port partition `rap_port`, hardened once and placed eight times, and the top `rap_top`, which holds the
arbiter, the lookup with its pending-line table, the waiter lists, the fan-out, the remote interface and all
16 SRAMs.

![Routed top of run top-19](doc/images/rap_top.png)

The design is **not signed off**. The RTL is **frozen** at commit 7a1535f (see the specification's
section RTL freeze). Both levels are built to GDS from the committed files in one fresh build folder
(runs port-final-06 and top-19, scripts of commit 71ba99d). The partition passes every layout, timing
and logic check of its sign-off: its whole run (port-final-06s) stopped on a testbench check, since
mended, and on a GDS that the build had not yet written, and those three checks passed when run again on
the same layout. The top's sign-off run (top-19s) passes its logic, bench, equivalence, LVS, DRC,
crossing, placement, grid and power checks, and misses setup, hold in both modes, electrical limits and
the cell count. It was stopped after 3 h 33 min to land the session, before its routing, IR, clock, SDC,
constraint, exception, macro, level and goal checks reported, so it has no verdict. The table gives each
target with the latest figure, the run that made it and the commit of its RTL; the runs are in `runs/`,
and `signoff/pending` lists every sign-off miss with its figure. Figures from the top's own flow rest on
typical-only SRAM views derated by 10%, so they are estimates.

## Targets and results

| target | limit | result | run (RTL commit) | state |
|---|---|---|---|---|
| partition cells | about 22,000 | 21,831 at sign-off (21,835 after synthesis) | port-final-06s (7a1535f) | met |
| top cells of its own | at most 51,000 at sign-off (1.5 times the locked 34,000) | 51,202 at sign-off; 51,375 after synthesis | top-19s (7a1535f) | missed |
| clk_px setup and hold, partition | met at sign-off | +64.6 ps setup (func, SS), +7.5 ps hold (shift, FF) | port-final-06s (7a1535f) | met |
| clk_px setup, top | met at sign-off | -53.1 ps at SS on 277 ends, worst `u_port0/arb_req_valid` to the issue gate's enable; -56.5 ps in the flow's extracted timing | top-19s (7a1535f) | missed |
| hold, top, func | met at sign-off | -14.5 ps at FF on 7 ends, all from `scan_in` pins to the top's scan inputs | top-19s (7a1535f) | missed |
| hold and removal, top, shift | met at sign-off | hold -117.7 ps at FF (348 ends, d2d to px crossings); removal -54.7 ps at FF (`rst_d2d_n` into its synchronizer) | top-19s (7a1535f) | missed |
| electrical, top | the cells' slew and capacitance limits | 37 pins over slew (1.25 ns against 0.32) and 2 outputs over capacitance (74.2 fF against 46.1), on the px reset synchronizer's bypass term | top-19s (7a1535f) | missed |
| router faults, DRC, LVS | none | 0 router faults; drc and lvs find nothing at either level (the top's run failed them only on stale pending rows) | top-19s, port-final-06s with its rerun (7a1535f) | met |
| crossings | every crossing listed and of its scheme | every crossing listed and of its scheme at both levels (the top's run failed only on a stale pending row) | top-19s, port-final-06s (7a1535f) | met |
| trunk, root to each regional gate | at most 250 ps, spread at most 25 ps | 283.7 ps and 76.7 ps on the routed wires | top-19 (7a1535f) | missed |
| clk_px insertion and skew across all partitions | at most 600 ps and 100 ps | 537.0 ps; 39.7 ps between the partitions' registers, 327.8 ps over every clk_px register (the top's 209.2 to 488.8 ps) | top-19 (7a1535f) | insertion met; skew met across partitions, missed over all registers |
| clk_d2d insertion and skew | at most 350 ps and 80 ps | 187.2 ps and 38.5 ps | top-19 (7a1535f) | met |
| clk_px flops behind a regional gate | at least 95% | 98.94% | top-19 (7a1535f) | met |
| SLVT share | at most 25% | 2.55% | top-19 (7a1535f) | met |
| partition utilization | 58% | 58.8% (59.2% of the core at sign-off) | top-19, port-final-06s (7a1535f) | met |
| top channels | at most 12 um | 11.88 um | top-19 (7a1535f) | met |
| flat timing across the hierarchy | no negative slack in either mode | func SS setup -104.5 ps; shift hold -49.5 ps at SS, -99.6 ps at FF | top-19 (7a1535f) | missed |
| static IR drop | 1% partition, 2% top | 0.25% partition; top not judged, its analysis log read 12.13% for VDD at the return buffer's register files | port-final-06s, top-19s (7a1535f) | partition met, top open |
| port edge to request crossing write | at most 10 cycles | 9 | `make latency-budgets` (7a1535f) | met |
| return buffer to first beat out | at most 9 cycles | 9, no margin | `make latency-budgets` (7a1535f) | met |
| remote throughput (`remote_gbps`) | at least 32 | 32.00, no margin | bench of top-19s (7a1535f) | met |
| one request per cycle into the lookup | one line and a one-bank stream | 0.998 on one line, 1.001 over four sets of one bank, 0.760 over eight sets | bench of top-19s (7a1535f) | eight-set goal missed |
| coverage | 90% of lines and branches | top and partition pass at sign-off (partition 99.17% and 98.95%) | top-19s, port-final-06s (7a1535f) | met |
| mutants | 85% of 30 | top 28 of 30; partition 29 of 30 | top-19s; partition `--only` on the bench of 1d6bdd5 (7a1535f) | met |
| scan chains | every chain shifts | 16 chains through 55,051 scan flops and 32 lockup latches | `make scan-sim-top` on top-19 (7a1535f) | met |

## What is closed and what is open

Closed: the specification, interface and review table; the RTL of both levels, frozen at commit
7a1535f; the testbench with its twelve runs (all pass, also from random and all-ones starts at gate
level), four-state runs and both latency budgets; coverage and mutants at both levels; the partition
routed to GDS with every check of its sign-off passing (the whole run and a rerun of three checks on
the same layout); the top synthesized on the partition's routed views, placed, clocked through a
planned trunk with eleven regional gates and a ring trunk beside it, routed without a router fault
and merged with the partition into one GDS, with equivalence, gate-level simulation, placement,
grid and power passing at sign-off and drc, lvs and crossings finding nothing (they failed only on
pending rows from run top-14s that they had cleared); scan chains stitched at both levels and
shifted in simulation through the final netlists; gating share, SLVT share, partition utilization,
top channels and clk_d2d insertion and skew.

Open, each with its figure in `signoff/pending`, the runs or the design review table:

- Top setup misses by 53.1 ps at SS on 277 ends (run top-19s): the partitions' arbiter requests into
  the issue gate's enable, and pair 1's L2 results into the fan-out's descriptors, both across 300 um.
- Top hold in shift mode misses by up to 117.7 ps at FF on the d2d to px crossings, and removal by
  54.7 ps at `rst_d2d_n`. The flow repairs hold in func mode only. The shift-mode balance of the d2d
  tree (eight buffers on its scan clock) is now short of the ungated tap, which moved to the center
  branch's end in this run. Func hold misses by up to 14.5 ps on seven ends from `scan_in` pins.
- The px reset synchronizer's bypass term drives its loads through one small inverter (74.2 fF,
  1.25 ns of slew). The flow repairs design rules with `scan_mode` held at 0, where that net is
  constant, so it was left unbuffered.
- The top's IR analysis read a 12.13% worst drop on VDD at the return buffer's register files in the
  center bay, against 2%, before the run stopped; the routing check had found router rule markers in
  one strip that the flow's own check did not show.
- The top's sign-off run was stopped before its routing, IR, clock, SDC, constraint, exception,
  macro, level and goal checks reported.
- The cell count is 51,202 against 51,000.
- The routed trunk misses its limits (283.7 ps and 76.7 ps): the top gates' branch is about 70 ps
  early and the inner partitions' gates late.
- Flat timing fails in func mode at SS (-104.5 ps, the top's ring reset into each partition's px-side
  reset synchronizer, which the partition's view times against clk_ring only) and in shift mode
  (hold -99.6 ps at FF, the same d2d to px crossings as at sign-off).
- The partition's sign-off passes check by check but not yet in one run: its whole run
  (port-final-06s) failed gate-level simulation on a testbench check, since mended, and started drc
  and lvs before the GDS was written.
- `make signoff` has not been run end to end as one command: its steps ran one by one on the fresh
  build folder of runs port-final-06 and top-19.
- A one-bank stream over eight sets runs at 0.760 requests per cycle against the goal of one.
- The pipeline's protocol model was not rerun after the bank-pair restructure and the claim priority
  change. Retried requests have no bound on their wait, and a fast retry pick does not move the
  round-robin position (design review rows 20 and 37). The partition's mutant 4 (the REQUESTS
  counter's carry) survives: it shows only after 65,535 requests at one port.

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, Yosys,
KLayout's Python module and the team's synthesis, place-and-route, simulation and equivalence tools, which
`tools/` names and describes with their versions. The project's sign-off is the `signoff` command
(version 1.6), which must be installed on the machine; only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its twelve runs, with the probes bound |
| `make latency-budgets` | counts both latency budgets in `clk_px` cycles and fails over a limit |
| `make four-state` | two bench runs in a four-state simulator |
| `make model` | runs the Murphi models of the protocol and of the lookup pipeline (outside CI) |
| `make place-port`, `make final-port` | partition: synthesis, floorplan, scan, grid, placement; then clock tree, routing, fill and GDS |
| `make port-views`, `make port-final-views` | partition's LEF and Liberty per corner, placed and routed |
| `make place-top` | top: synthesis on the partition's routed views, floorplan with trunk, scan, grid, placement |
| `make final-top` | top: clock tree, global and detailed routing, finish, GDS with the partition merged, views |
| `make trunk-report-top` | root to each regional gate on the routed database |
| `make check-targets` | flat timing in both modes at SS and FF, clock insertion and skew, gating and SLVT shares, partition utilization, top channels |
| `make scan-sim-port`, `make scan-sim-top` | shift a pattern through every scan chain of the stitched netlists |
| `make handoff` | gathers GDS, LEF, Liberty, netlists, SPEF, SDC and the trunk report of both levels |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and the project's own checks |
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
