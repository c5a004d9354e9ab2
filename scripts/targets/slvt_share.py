import argparse
from collections import Counter

from readers import InputError, read_lefs, read_netlist, run_check, verdict, vt_of

TARGET = "slvt_share"

# Fillers, decaps and taps are layout only and stay out of the count where a netlist holds them.
LAYOUT_ONLY = ("CORE SPACER", "CORE WELLTAP")


def count_cells(path, masters, partition=None):
    modules = read_netlist(path)
    if len(modules) != 1:
        raise InputError(f"{path} holds {len(modules)} modules, not one")
    module = next(iter(modules.values()))
    counts = Counter()
    instances = []
    for instance, master in module.instances.items():
        if partition is not None and master == partition:
            instances.append(instance)
            continue
        if master not in masters:
            raise InputError(f"instance {instance} of {master}, which no LEF holds")
        kind = masters[master].kind or ""
        if kind.startswith("BLOCK") or kind in LAYOUT_ONLY:
            counts["left out"] += 1
            continue
        vt = vt_of(master)
        if vt is None:
            raise InputError(f"cell {master} has no threshold suffix (_R, _L or _SL)")
        counts[vt] += 1
    return module.name, counts, instances


def share(counts):
    cells = counts["R"] + counts["L"] + counts["SL"]
    return cells, (100.0 * counts["SL"] / cells if cells else 0.0)


def check(args):
    masters = read_lefs(args.lef)
    port_name, port_counts, _ = count_cells(args.port_netlist, masters)
    top_name, top_counts, instances = count_cells(args.top_netlist, masters, port_name)
    if not instances:
        raise InputError(f"{args.top_netlist} holds no instance of {port_name}")

    # LEVELS
    for name, counts in ((top_name, top_counts), (port_name, port_counts)):
        cells, level_share = share(counts)
        if cells == 0:
            raise InputError(f"{name} has no standard cell")
        print(f"{name}: {cells} cells, {counts['SL']} SLVT ({level_share:.2f}%), {counts['L']} LVT, {counts['R']} RVT"
              + (f", {counts['left out']} macros, fillers or taps left out" if counts["left out"] else ""))

    # WHOLE BLOCK
    total = Counter(top_counts)
    for vt in ("R", "L", "SL"):
        total[vt] += len(instances) * port_counts[vt]
    cells, whole_share = share(total)
    print(f"{total['SL']} SLVT of {cells} cells ({top_name} + {len(instances)} x {port_name})")
    return verdict(TARGET, whole_share <= args.limit, f"{whole_share:.2f}%", f"<= {args.limit:g}%")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells over the top and every partition instance")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share in percent")
    args = parser.parse_args()
    run_check(TARGET, f"<= {args.limit:g}%", lambda: check(args))


if __name__ == "__main__":
    main()
