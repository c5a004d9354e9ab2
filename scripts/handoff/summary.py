import argparse
import hashlib
import json
import re
import sys


class SummaryError(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise SummaryError(f"cannot read {path}: {error.strerror}")


def verdict_line(path, target):
    # A check's own verdict line; an unread input or a crash leaves 'unread' in place of the figure.
    match = re.search(rf"^(PASS|FAIL) {target} (\S+(?: ps)?) \(limit ([^)]*)\)", read(path), re.M)
    if not match:
        raise SummaryError(f"{path} has no verdict line of {target}")
    state, figure, limit = match.groups()
    if figure == "unread":
        raise SummaryError(f"{path}: {target} could not read its input")
    return figure, limit, "met" if state == "PASS" else "missed"


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise SummaryError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def signoff_ir(path, layout):
    # The run must have judged this layout: its record of the DEF's hash must match the DEF now.
    try:
        report = json.loads(read(path))
        inputs = report["inputs"]
        items = report["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        raise SummaryError(f"{path} holds no IR check: {error}")
    if inputs.get(layout) != sha256(layout):
        raise SummaryError(f"{path} was run on another {layout} than the one built now")
    rows = []
    for rail in ("VDD", "VSS"):
        found = [item for item in items if item.get("name") == f"drop/{rail}"]
        if len(found) != 1:
            raise SummaryError(f"{path} has no IR item drop/{rail}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", found[0].get("text", ""))
        if not match:
            raise SummaryError(f"{path}: IR item drop/{rail} reads '{found[0].get('text')}'")
        percent, limit, millivolts, where = match.groups()
        state = "met" if found[0].get("status") == "pass" else "missed"
        rows.append((rail, f"{float(percent):.2f}% ({millivolts} mV) at {where}", f"<= {limit}% in that run",
                     state))
    return rows


def insertion(path, clock):
    text = read(path)
    figures = {}
    for name in ("insertion", "skew"):
        figures[name] = verdict_line(path, f"{clock}_{name}")
    section = re.search(rf"^{clock}: .*?(?=^\S|\Z)", text, re.M | re.S)
    spread = re.search(r"all partitions together: spread ([\d.]+) ps", section.group(0)) if section else None
    return figures, spread.group(1) if spread else None


def references(path):
    lines = read(path).splitlines()
    header = "clock\tcorner\tmean_ps\treference_pin\tearly_ps\tlate_ps"
    if not lines or lines[0] != header:
        raise SummaryError(f"{path} does not begin with its header")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            rows.append((fields[0], fields[1], float(fields[2])))
        except (IndexError, ValueError):
            raise SummaryError(f"{path}: cannot read '{line}'")
    if not rows:
        raise SummaryError(f"{path} holds no clock")
    return rows


def trunk(path):
    rows = []
    for corner in ("SS", "FF"):
        match = re.search(rf"^TRUNK {corner} longest ([\d.]+) ps \(limit 250\), spread ([\d.]+) ps \(limit 25\): "
                          r"(met|MISSED)$", read(path), re.M)
        if not match:
            raise SummaryError(f"{path} has no TRUNK line at {corner}")
        longest, spread, state = match.groups()
        rows.append((corner, longest, spread, state.lower()))
    return rows


def build(args):
    rows = []
    figure, limit, state = verdict_line(args.gated_share, "clk_px_gated_share")
    rows.append(("clk_px flops behind a regional gate", figure, limit, state, args.gated_share))
    # The limits hold at SS; the figures at FF are given without a verdict.
    for corner, path in (("SS", args.insertion), ("FF", args.insertion_fast)):
        for clock in ("clk_px", "clk_d2d"):
            figures, spread = insertion(path, clock)
            for name, label in (("insertion", "insertion, pin to latest register"), ("skew", "skew over every register")):
                figure, limit, state = figures[name]
                if corner != "SS":
                    limit, state = "set at SS", "-"
                rows.append((f"{clock} {label} ({corner})", figure, limit, state, path))
            if clock == "clk_px":
                if spread is None:
                    raise SummaryError(f"{path} has no spread across the partitions for {clock}")
                limit, state = ("<= 100 ps", "met" if float(spread) <= 100 else "missed") if corner == "SS" \
                    else ("set at SS", "-")
                rows.append((f"{clock} skew across the partitions' registers ({corner})", f"{spread} ps", limit, state,
                             path))
    for path in args.references:
        for clock, corner, mean in references(path):
            rows.append((f"{clock} mean arrival at rap_top's own registers ({corner})", f"{mean:.1f} ps",
                         "budgets count from it", "-", path))
    for corner, longest, spread, state in trunk(args.trunk):
        rows.append((f"trunk, root to regional gates ({corner})", f"{longest} ps, spread {spread} ps",
                     "<= 250 ps, spread <= 25 ps", state, args.trunk))
    for level, path, layout in (("rap_top", args.signoff_top, args.top_def),
                                ("rap_port", args.signoff_port, args.port_def)):
        for rail, figure, limit, state in signoff_ir(path, layout):
            rows.append((f"static IR drop {rail}, {level} (SS)", figure, limit, state, path))

    widths = [max(len(row[index]) for row in rows) for index in range(4)]
    lines = [f"Written by scripts/handoff/summary.py (make handoff) from the reports named in the last column.",
             ""]
    header = ("figure", "value", "limit", "state", "report")
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths + [0])).rstrip())
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths + [0])).rstrip())
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="The hand-off's table of clock and IR figures")
    parser.add_argument("--gated-share", required=True, help="output of the gating share check")
    parser.add_argument("--insertion", required=True, help="output of the clock insertion check at SS")
    parser.add_argument("--insertion-fast", required=True, help="the same at FF")
    parser.add_argument("--references", nargs="+", required=True, help="clock references of the top's func mode")
    parser.add_argument("--trunk", required=True, help="trunk report of the routed top")
    parser.add_argument("--signoff-top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--signoff-port", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        build(args)
    except SummaryError as error:
        print(f"FAIL handoff_summary: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
