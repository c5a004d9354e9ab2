import argparse
from collections import deque

from readers import InputError, read_lefs, read_netlist, read_sequential_liberty, run_check, verdict

TARGET = "clk_px_gated_share"


def single_module(path):
    modules = read_netlist(path)
    if len(modules) != 1:
        raise InputError(f"{path} holds {len(modules)} modules, not one")
    return next(iter(modules.values()))


class Trace:
    # Follows a clock forward from one port through buffers, inverters, muxes and clock gates to the
    # pins it reaches. A flop counts as gated once an integrated clock gate's clock pin lies on its way.
    def __init__(self, module, masters, cells, partition=None, closed=()):
        self.module = module
        self.closed = set(closed)  # instance/pin inputs that the functional mode's case analysis closes
        self.masters = masters
        self.cells = cells
        self.partition = partition
        self.flops = {}          # flop instance: gated
        self.partitions = {}     # partition instance: gated
        self.latches = set()
        self.macros = set()
        self.gates = {}          # gate instance: gated ahead of it
        self.stray = []          # pins where the clock ends as data
        self.stopped = []        # closed inputs that the clock reached

    def direction(self, instance, pin):
        master = self.module.instances[instance]
        if self.partition is not None and master == self.partition.name:
            port = pin if pin in self.partition.ports else pin.split("[")[0]
            if port not in self.partition.ports:
                raise InputError(f"{master} has no port {pin}")
            return self.partition.ports[port]
        if master not in self.masters:
            raise InputError(f"instance {instance} of {master}, which no LEF holds")
        return self.masters[master].direction(pin)

    def run(self, port):
        if port not in self.module.net_of_port:
            raise InputError(f"{self.module.name} has no port {port}")
        start = self.module.net_of_port[port]
        outputs_of = {}
        for net, connections in self.module.connections.items():
            for instance, pin in connections:
                if self.direction(instance, pin) == "output":
                    outputs_of.setdefault(instance, []).append((pin, net))
        queue = deque([(start, False)])
        seen = {start}
        while queue:
            net, gated = queue.popleft()
            for instance, pin in self.module.connections.get(net, []):
                if self.direction(instance, pin) != "input":
                    continue
                master = self.module.instances[instance]
                if f"{instance}/{pin}" in self.closed:
                    self.stopped.append(f"{instance}/{pin}")
                    continue
                if self.partition is not None and master == self.partition.name:
                    if pin == port:
                        self.partitions[instance] = gated
                    else:
                        self.stray.append(f"{instance}/{pin}")
                    continue
                kind = self.masters[master].kind or ""
                if kind.startswith("BLOCK"):
                    self.macros.add(instance)
                    continue
                cell = self.cells.get(master)
                next_gated = gated
                if cell is not None and cell.kind == "flop":
                    if pin in cell.clock_pins:
                        self.flops[instance] = gated
                    else:
                        self.stray.append(f"{instance}/{pin}")
                    continue
                if cell is not None and cell.kind == "latch":
                    self.latches.add(instance)
                    continue
                if cell is not None and cell.kind == "gate":
                    if pin not in cell.clock_pins:
                        self.stray.append(f"{instance}/{pin}")
                        continue
                    self.gates[instance] = gated
                    next_gated = True
                for _, output in outputs_of.get(instance, []):
                    if output not in seen:
                        seen.add(output)
                        queue.append((output, next_gated))
        return self


def flops_of(module, cells):
    return sum(1 for master in module.instances.values() if master in cells and cells[master].kind == "flop")


def check(args):
    masters = read_lefs(args.lef)
    cells = read_sequential_liberty(args.liberty)
    top = single_module(args.top_netlist)
    partition = single_module(args.port_netlist)

    # PARTITION
    inside = Trace(partition, masters, cells).run(args.clock)
    inside_gated = sum(inside.flops.values())
    print(f"{partition.name}: {flops_of(partition, cells)} flops, {len(inside.flops)} on {args.clock} "
          f"({inside_gated} behind a gate of its own), {len(inside.latches)} latches")

    # TOP
    outside = Trace(top, masters, cells, partition, args.closed).run(args.clock)
    unknown = [pin for pin in args.closed if pin.split("/")[0] not in top.instances]
    if unknown:
        raise InputError(f"{top.name} has no instance for the closed input(s) {' '.join(unknown)}")
    if outside.stopped:
        print(f"{args.clock} stops at {len(outside.stopped)} input(s) that func mode's case analysis closes: "
              f"{' '.join(outside.stopped)}")
    top_gated = sum(outside.flops.values())
    print(f"{top.name}: {flops_of(top, cells)} flops, {len(outside.flops)} on {args.clock} "
          f"({top_gated} behind a gate, {len(outside.flops) - top_gated} on the ungated trunk), "
          f"{len(outside.latches)} latches, {len(outside.macros)} macro clock pins")
    print(f"clock gates on {args.clock}: {len(outside.gates)} in {top.name}, {len(inside.gates)} in {partition.name}")
    instances = sorted(name for name, master in top.instances.items() if master == partition.name)
    missing = [name for name in instances if name not in outside.partitions]
    if missing:
        raise InputError(f"{args.clock} reaches no clock pin of {' '.join(missing)}")
    for name in instances:
        print(f"  {name}: {'behind a gate' if outside.partitions[name] else 'UNGATED'}")
    if inside.stray or outside.stray:
        print(f"{args.clock} ends on {len(inside.stray) + len(outside.stray)} data pins, not counted: "
              f"{' '.join((outside.stray + inside.stray)[:5])}")

    # SHARE
    total = len(outside.flops) + len(instances) * len(inside.flops)
    gated = top_gated + sum(len(inside.flops) if outside.partitions[name] else inside_gated for name in instances)
    if total == 0:
        raise InputError(f"{args.clock} reaches no flop")
    share = 100.0 * gated / total
    print(f"{gated} of {total} {args.clock} flops ({top.name} {len(outside.flops)} + {len(instances)} x "
          f"{len(inside.flops)}) sit behind a regional clock gate")
    return verdict(TARGET, share >= args.limit, f"{share:.2f}%", f">= {args.limit:g}%")


def main():
    parser = argparse.ArgumentParser(description="Share of clock flops behind an integrated clock gate")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="sequential cell libraries")
    parser.add_argument("--clock", default="clk_px")
    parser.add_argument("--closed", nargs="*", default=[],
                        help="instance/pin inputs of the top that the functional mode's case analysis closes")
    parser.add_argument("--limit", type=float, default=95.0, help="least share in percent")
    args = parser.parse_args()
    run_check(TARGET, f">= {args.limit:g}%", lambda: check(args))


if __name__ == "__main__":
    main()
