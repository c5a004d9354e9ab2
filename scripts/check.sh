#!/bin/bash
# Every step runs, and the check fails at the end if any step failed. The testbench's sign-off runs and
# the flow run side by side, each at four threads, to stay near 20 minutes.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/check
mkdir -p $logs
rm -f $logs/failed

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        echo "=== $name: FAILED in $((SECONDS - start)) s"
        echo "$name" >> $logs/failed
    fi
}

# DESIGN, BENCH AND MUTANTS
# The mutants are drawn over every module of the top, the partition's included, so the partition's own
# configuration runs the bench alone.
bench_lane() {
    step "sign-off lock, design, bench, coverage, mutants: rap_top" \
        signoff run signoff/rap_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/check_rap_top
    step "sign-off lock, design, bench, coverage: rap_port" \
        signoff run signoff/rap_port.toml --only lock,design,bench,coverage -j 4 --out build/signoff/check_rap_port
    step "latency budgets in clk_px cycles, with the probes bound" make latency-budgets
    step "sign-off's own checks fail on a bench with unknown response valids" make test-own-checks
}

# FLOW AND EARLY SIGN-OFF
# Placement stops on an unconstrained endpoint, a constraint that names nothing, a misplaced macro
# or an open supply pin.
flow_lane() {
    step "partition synthesis and placement" make place-port
    step "partition equivalence with its RTL" make equiv-port
    step "placed-partition check" make check-floorplan
    step "project checks fail on their bad cases" make test-checks
    step "partition scan shift" make scan-sim-port
    step "scan shift check fails on its bad cases" make test-scan-sim
    step "partition views" make port-views
    step "partition clock tree, routing and routed views" make final-port port-final-views
    step "top synthesis on the routed partition views" make synth-top
    step "finish's hold scan fails on a hold miss at SS alone" make test-finish-hold
    step "target checks fail on their bad cases" make test-targets
    step "hand-off checks fail on their bad cases" make test-handoff
    step "early sign-off: rap_port on its placed DEF" \
        signoff run signoff/rap_port.toml --early build/port/4_place.def -j 4
    step "early sign-off: rap_top on its synthesized netlist" \
        signoff run signoff/rap_top.toml --early build/top/synth/rap_top.v -j 4
}

bench_lane > $logs/bench.log 2>&1 &
bench_pid=$!
flow_lane > $logs/flow.log 2>&1
wait $bench_pid
cat $logs/bench.log $logs/flow.log

echo "check took $SECONDS s"
if [ -s $logs/failed ]; then
    sed 's/^/check FAILED: /' $logs/failed
    exit 1
fi
echo "check PASSED"
