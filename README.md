# Merula-RAP

Merula-RAP is the remote read aggregation proxy of a node-controller chiplet. Eight mesh-stop ports send
reads that miss to remote memory. Reads of one 64 B line merge into one remote request, and the returned line
and its coherence state go back to every waiter. The block is built in ASAP7 at 900 MHz as two levels: the
port partition `rap_port`, hardened once and placed eight times, and the top `rap_top`, which holds the
arbiter, the lookup with its pending-line table, the waiter lists, the fan-out, the remote interface and all
16 SRAMs.

![Routed top of run top-30](doc/images/rap_top.png)

The design is **not signed off**. The RTL is **frozen** at commit 7a1535f (see the specification's
section RTL freeze). The partition is signed off: its whole sign-off run (port-final-06r, layout of
run port-final-06 rebuilt from the committed files) ends in `SIGNOFF PASS`. The top's latest whole
sign-off run is top-24s, on the layout that the scripts of commit f1231de build (run top-24). It
passes equivalence, LVS, DRC, crossings, gate-level simulation, bench, coverage, mutants, placement,
grid, power, parasitics, corners and hold in both modes at every corner; it misses setup at SS by
5.0 ps on one input of the d2d side, the slew limit on one scan input, the static IR drop (10.42% on
VDD at the return buffer's register files) and the cell count (51,202 against 51,000).
Its clock check misses the spread of the clk_px port registers and the clock pin slew at TT on the
lookup tree. The run was stopped by a machine shutdown while its routing check was checking one
strip again in smaller tiles, before macros, routing, levels, goals and record reported, so it has
no verdict.
The finish in main has moved on since top-24 (commit 14ab5fb): it routes detoured nets again and
keeps 15 ps of setup in hand. Its layout (run top-30) was checked by sign-off for slack, electrical
and clocks only (run top-30c): every slew item passes, and setup at SS misses by 2.5 ps on the same
input. The table gives each target with the latest figure, the run that made it and the commit of
its RTL; the runs are in `runs/`, and `signoff/pending` lists every sign-off miss with its figure.
Figures from the top's own flow rest on typical-only SRAM views derated by 10%, so they are
estimates.

## Targets and results

| target | limit | result | run (RTL commit) | state |
|---|---|---|---|---|
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 26 checks passed | port-final-06r (7a1535f) | met |
| partition cells | about 22,000 | 21,831 at sign-off (21,835 after synthesis) | port-final-06r (7a1535f) | met |
| top cells of its own | at most 51,000 at sign-off (1.5 times the locked 34,000) | 51,202 at sign-off, buffers and ties aside; 51,375 after synthesis | top-24s (7a1535f) | missed |
| clk_px setup and hold, partition | met at sign-off | +64.6 ps setup (func, SS), +7.5 ps hold (shift, FF) | port-final-06r (7a1535f) | met |
| setup and hold, top, both modes, SS, TT and FF | met at sign-off | 44 of 45 items pass; setup at SS -5.0 ps on the d2d input rmt_rsp_data[270] into two counters (3 ends); -2.5 ps (2 ends) on the layout of main's finish; hold passes everywhere | top-24s, top-30c (7a1535f) | setup at SS missed |
| electrical, top | the cells' slew and capacitance limits | one pin over the 0.32 ns slew limit in every mode and corner, 0.346 ns at SS (a scan input on a detoured route); none on the layout of main's finish | top-24s, top-30c (7a1535f) | missed in the whole run, met in top-30c |
| clock checks, top | port registers within 5% of the period of the mean arrival; clock pin slew at most 60 ps at TT | port register spread 0.168 ns at SS (25 of 40 over); 74.6 ps at TT on 453 pins of the lookup tree | top-24s (7a1535f) | missed |
| router faults, DRC, LVS | none | 0 router faults in the flow; drc and lvs pass at both levels; the top's routing check had not reported when top-24s was stopped | top-24s, port-final-06r (7a1535f) | drc and lvs met; top routing check undecided |
| crossings | every crossing listed and of its scheme | pass at both levels | top-24s, port-final-06r (7a1535f) | met |
| static IR drop | 1% partition, 2% top | 0.25% partition; top 10.42% on VDD and 8.54% on VSS at SS with the bump feed points | port-final-06r, top-24s (7a1535f) | partition met, top missed |
| trunk, root to each regional gate | at most 250 ps, spread at most 25 ps | 257.8 ps and 64.7 ps on the routed wires (top-30: 257.9 ps and 65.5 ps) | top-24, top-30 (7a1535f) | missed |
| clk_px insertion and skew across all partitions | at most 600 ps and 100 ps | 510.6 ps; 24.0 ps between the partitions' registers, 317.2 ps over every clk_px register (top-30: 510.5 ps and 317.3 ps) | top-24, top-30 (7a1535f) | insertion met; skew met across partitions, missed over all registers |
| clk_d2d insertion and skew | at most 350 ps and 80 ps | 197.9 ps and 53.4 ps | top-24, top-30 (7a1535f) | met |
| clk_px flops behind a regional gate | at least 95% | 98.94% | top-24, top-30 (7a1535f) | met |
| SLVT share | at most 25% | 5.24% | top-24, top-30 (7a1535f) | met |
| partition utilization | 58% | 58.8% (59.2% of the core at sign-off) | top-24, port-final-06r (7a1535f) | met |
| top channels | at most 12 um | 11.88 um | top-24, top-30 (7a1535f) | met |
| flat timing across the hierarchy | no negative slack in either mode | func SS setup -43.9 ps (mesh request inputs into the partitions); shift hold -18.1 ps at SS, -23.2 ps at FF (the ring node's px reset echo inside the partitions); top-30: -37.9, -17.7 and -23.2 ps | top-24, top-30 (7a1535f) | missed |
| port edge to request crossing write | at most 10 cycles | 9 | `make latency-budgets` (7a1535f) | met |
| return buffer to first beat out | at most 9 cycles | 9, no margin | `make latency-budgets` (7a1535f) | met |
| remote throughput (`remote_gbps`) | at least 32 | 32.00, no margin | bench of port-final-06r (7a1535f) | met |
| one request per cycle into the lookup | one line and a one-bank stream | 0.998 on one line, 1.001 over four sets of one bank, 0.760 over eight sets | bench of port-final-06r (7a1535f) | eight-set goal missed |
| coverage | 90% of lines and branches | top and partition pass at sign-off | top-24s, port-final-06r (7a1535f) | met |
| mutants | 85% of 30 | pass at both levels | top-24s, port-final-06r (7a1535f) | met |
| scan chains | every chain shifts | 16 chains through 55,051 scan flops and 32 lockup latches | `make scan-sim-top` on top-24 (7a1535f) | met |

## What is closed and what is open

Closed: the specification, interface and review table; the RTL of both levels, frozen at commit
7a1535f; the testbench with its twelve runs, four-state runs and both latency budgets; the protocol
models; the partition, signed off in one whole run; the top synthesized on the partition's routed
views, placed, clocked through a planned trunk with eleven regional gates and a ring trunk beside it,
routed and merged with the partition into one GDS, with hold in both modes at every corner,
equivalence, gate-level simulation, LVS, DRC, crossings, placement, grid, power, parasitics and
corners passing at sign-off; scan chains stitched at both levels and shifted in simulation through
the final netlists; gating share, SLVT share, partition utilization, top channels and clk_d2d
insertion and skew; `make check` in a fresh clone (CI).

Open, each with its figure in `signoff/pending`, the runs or the design review table:

- The top's static IR drop: 10.42% on VDD and 8.54% on VSS at SS with the bump feed points (limit
  2%). The drop gathers in the 64 um bay between partitions 3 and 4, where the ten register files
  draw 6.8 mW each in the analysis: 5.3 mW from their Liberty view at the workload, to which
  sign-off adds the specification's 1.5 mW, while the requirements give 1.5 mW as the whole figure
  for the analysis (the SRAMs likewise draw their Liberty's 2.5 to 2.6 mW plus 2 or 3 mW). Outside
  the bay the drop reaches 3.8%. We take the bay's power density, more than the grid, to set it.
- Setup at SS on the d2d input rmt_rsp_data[270] into the counters u_remote.u_return.owed and
  u_remote.u_reset.outstanding: -5.0 ps in top-24s, -2.5 ps with main's finish (top-30c). The path
  is a hold buffer and eight full-adder and majority stages, and the flow's extraction reads it
  14 ps better than sign-off's.
- Sign-off's clock check (top-24s): the clk_px port registers spread 0.168 ns at SS against 0.056
  (25 of 40 over), since the clock control's registers of the ports' wake, request and credit inputs
  are the regional gates' enable registers and are clocked at the gates' pins, 170 ps before the
  mean; and 453 clock pins of the lookup tree reach 74.6 ps of slew at TT against 60 ps, on leaf nets
  of 80 to 107 um. Trials with buffer chains and with smaller clusters are in runs top-25 to top-29.
- The cell count is 51,202 against 51,000.
- The routed trunk misses its limits (257.8 ps and 64.7 ps): the top gates' branch arrives about
  60 ps before the partitions' gates once routed, although the floorplan's estimate balances it.
- Flat timing fails in func mode at SS on the mesh stops' request inputs into the partitions, whose
  budgets count from the mean clock arrival of every register in the flat netlist where sign-off
  counts from the top's own, and in shift mode inside the partitions, where the ring node's px reset
  echo holds only while the ring and px trunks reach the partition together.
- clk_px skew over all registers: the top's own registers sit 193 to 493 ps from the pin, the
  partitions' about 490 to 511 ps.
- No whole sign-off run of the top has yet ended with a verdict: top-24s was stopped by a machine
  shutdown before its routing, macros, levels, goals and record checks reported.
- The layout of main's finish (top-30) is checked by sign-off for slack, electrical and clocks only,
  and `make signoff` has not been run end to end as one command: the top's whole sign-off alone runs
  for about four hours.
- A one-bank stream over eight sets runs at 0.760 requests per cycle against the goal of one.
- The pipeline's protocol model follows the frozen RTL's bank pairs and claim priority and passes,
  but at two requests (three over both pairs) and with two set images per pair, and its progress
  proof runs only at the two smallest sizes (see the protocol models' section Runs). Retried
  requests have no bound on their wait, and a fast retry pick does not move the round-robin position
  (design review rows 20 and 37). The partition's mutant 4 (the REQUESTS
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
| `make model` | runs the Murphi models of the protocol and of the lookup pipeline with Rumur (outside CI) |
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
