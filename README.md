# Merula-RAP

Merula-RAP is the remote read aggregation proxy of a node-controller chiplet. Eight mesh-stop ports send
reads that miss to remote memory. Reads of one 64 B line merge into one remote request, and the returned line
and its coherence state go back to every waiter. The block is built in ASAP7 at 900 MHz as two levels: the
port partition `rap_port`, hardened once and placed eight times, and the top `rap_top`, which holds the
arbiter, the lookup with its pending-line table, the waiter lists, the fan-out, the remote interface and all
16 SRAMs.

![Routed top of run top-16](doc/images/rap_top.png)

The design is **not signed off**. Both levels are carried to GDS. The partition's whole sign-off run
passes every layout, timing and logic check and fails only on its own mutant draw (run port-final-04).
The top has had one sign-off run (run top-14s), which fails; its routing, power, IR, clock, SDC,
constraint, exception, macro, level, goal and record checks had not reported when the run was stopped,
after 3 h 7 min, to land the session. Two later layouts (runs top-15 and top-16) fix its router faults and part of its trunk but
were not signed off. The latest top (top-16) routes without a fault and misses setup by 56.4 ps at SS on its own extracted timing, and its
trunk misses the 250 ps and 25 ps limits on the routed wires. The RTL is **not frozen**: the top's
routed timing asks for a register stage between pair 1 and the arbiter (see the specification's
section RTL freeze). The table gives each target with the latest figure, the run that made it and the
commit of its RTL; the runs are in `runs/`, and `signoff/pending` lists every sign-off miss with its
figure. Figures from the top's own flow rest on typical-only SRAM views derated by 10%, so they are
estimates.

## Targets and results

| target | limit | result | run (RTL commit) | state |
|---|---|---|---|---|
| partition cells | about 22,000 | 21,859 at `REQ_QUEUE_DEPTH` 16 | port-final-05 (7f8c125) | met |
| top cells of its own | at most 51,000 at sign-off (1.5 times the locked 34,000) | 51,295 at sign-off; 51,195 after synthesis | top-14s (fff2076), top-16 (7f8c125) | missed |
| clk_px setup and hold, partition | met at sign-off | +48.1 ps setup, +2.1 ps hold (shift) at sign-off | port-final-04 (f84b5b0) | met |
| clk_px setup, top | met at sign-off | -56.4 ps at SS, extracted (own flow); -104.2 ps in the signed-off layout | top-16 (7f8c125), top-14 (fff2076) | missed |
| hold, top | met at sign-off | +10.8 ps at FF, extracted (own flow) | top-16 (7f8c125) | met in the flow |
| router faults, top | none | 0 | top-16 (7f8c125) | met; 384 in top-14s |
| trunk, root to each regional gate | at most 250 ps, spread at most 25 ps | 267.4 ps and 74.9 ps on the routed wires; 189.8 ps and 16.1 ps estimated at the floorplan | top-16 (7f8c125) | missed |
| clk_px insertion and skew across all partitions | at most 600 ps and 100 ps | 515.6 ps; 35.6 ps between the partitions' registers, 322.3 ps over every clk_px register (the enable registers stand on the trunk) | top-16 (7f8c125) | insertion met; skew met across partitions, missed over all registers |
| clk_d2d insertion and skew | at most 350 ps and 80 ps | 265.5 ps and 47.9 ps | top-16 (7f8c125) | met |
| clk_px flops behind a regional gate | at least 95% | 98.94% | top-16 (7f8c125) | met |
| SLVT share | at most 25% | 5.79% | top-16 (7f8c125) | met |
| partition utilization | 58% | 58.9% | port-final-05 (7f8c125) | met |
| top channels | at most 12 um | 11.88 um | top-16 (7f8c125) | met |
| flat timing across the hierarchy | no negative slack in either mode | func SS setup -62.4 ps; shift hold -128.5 ps at SS, -103.9 ps at FF | top-16 (7f8c125) | missed |
| static IR drop | 1% partition, 2% top | 0.27% partition; the top's sign-off run was stopped before its IR check reported | port-final-04 (f84b5b0), top-14s | partition met, top open |
| port edge to request crossing write | at most 10 cycles | 9 | `make latency-budgets` (7f8c125) | met |
| return buffer to first beat out | at most 9 cycles | 9, no margin | `make latency-budgets` (7f8c125) | met |
| remote throughput (`remote_gbps`) | at least 32 | 32.00, no margin | workload run of `make check` at 6f7f5d4 (7f8c125) | met |
| one request per cycle into the lookup | one line and a one-bank stream | 0.998 on one line, 1.001 over four sets of one bank, 0.758 over eight sets | burst run of `make check` at 6f7f5d4 (7f8c125) | eight-set goal missed |
| coverage | 90% of lines and branches | 99.38% and 99.36% (top), 99.17% and 98.96% (partition) | top-14s (fff2076); partition's coverage run on the bench of 9967b47 (f84b5b0) | met |
| mutants | 85% of 30 | top 28 of 30; partition 24 of 30 (29 of 30 with the bench's probes bound, which sign-off's bench may not use) | top-14s (fff2076); partition `--only mutants` on 7f8c125 | top met, partition missed |
| scan chains | every chain shifts | 16 chains through 55,051 scan flops and 32 lockup latches | `make scan-sim-top` on top-16 (7f8c125) | met |

## What is closed and what is open

Closed: the specification, interface and review table; the RTL of both levels; the testbench with its
twelve runs (all pass), four-state runs and both latency budgets; coverage at both levels; the
partition routed to GDS with every layout, timing and logic check of its sign-off passing; the top
synthesized on the partition's routed views, placed, clocked through a planned trunk with eleven
regional gates and a ring trunk beside it, routed without a router fault and merged with the
partition into one GDS; scan chains stitched at both levels and shifted in simulation through the
final netlists; gating share, SLVT share, partition utilization, top channels and clk_d2d insertion
and skew.

Open, each with its figure in `signoff/pending`, the runs or the design review table:

- Top setup misses by 56.4 ps at SS in run top-16 (20.2 ps in top-15 on the same scripts), mostly on
  pair 1's set-filled flags reaching the arbiter and pair 0 in one cycle. That needs an RTL stage, so
  the RTL is not frozen.
- The routed trunk misses its limits (267.4 ps and 74.9 ps): the top gates' branch routes about 50 ps
  shorter than the port branches, which the floorplan's estimate does not show.
- Flat timing in shift mode fails hold by up to 128.5 ps inside the partitions, between their px and
  ring reset synchronizers, because the two clocks share no clock cell below the root muxes at the top.
- The top's sign-off (run top-14s) failed on the layout before the fixes of top-15: router faults and
  LVS shorts at the south-edge pins, setup, the cell count (51,295 against 51,000), crossings (the reset
  pins reach 3,500 registers through the reset synchronizers' scan-mode bypass), and configuration
  items since mended (reserved link bits, the bench's probes, the partitions' rewired scan inputs).
  The partition with the retry fix (port-final-05) and top-16 have not had a sign-off run.
- The partition's own mutant draw catches 23 of 30 without the bench's probes.
- `make signoff` has not yet been run end to end from a clean checkout; its stages ran one by one in
  runs port-final-04, top-14s and top-16.
- A one-bank stream over eight sets runs at 0.758 requests per cycle against the goal of one.
- The pipeline's protocol model was not rerun after the bank-pair restructure and the claim priority
  change. Retried requests have no bound on their wait, and a fast retry pick does not move the
  round-robin position (design review rows 20 and 37).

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
