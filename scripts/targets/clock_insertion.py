import argparse

from readers import InputError, read_text, run_check, verdict

HEADER = ["clock", "pin", "early_ps", "late_ps", "edge"]


def read_arrivals(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise InputError(f"{path} does not begin with its header")
    arrivals = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
        clock, pin, early, late, edge = fields
        try:
            arrivals.setdefault(clock, []).append((pin, float(early), float(late)))
        except ValueError:
            raise InputError(f"{path}:{number}: arrival '{early}' or '{late}' is no number")
    return arrivals


def level(pin, instances):
    head = pin.split("/")[0]
    return head if head in instances else "top"


def check(args):
    arrivals = read_arrivals(args.arrivals)
    instances = args.instances
    passed = True
    for limits in args.limits:
        try:
            clock, insertion_limit, skew_limit = limits.split(":")
            insertion_limit, skew_limit = float(insertion_limit), float(skew_limit)
        except ValueError:
            raise InputError(f"limits '{limits}' are not CLOCK:INSERTION:SKEW")
        pins = arrivals.get(clock, [])
        if not pins:
            raise InputError(f"{args.arrivals} holds no register clock pin of {clock}")

        # LEVELS
        # Late arrivals throughout, with the constraints' derates: insertion is the latest, skew the
        # latest less the earliest.
        print(f"{clock}: {len(pins)} register clock pins, late arrival at {args.corner}")
        groups = {}
        for pin in pins:
            groups.setdefault(level(pin[0], instances), []).append(pin)
        for name in ["top"] + [name for name in instances if name in groups]:
            if name not in groups:
                continue
            members = groups[name]
            early = min(members, key=lambda pin: pin[2])
            late = max(members, key=lambda pin: pin[2])
            print(f"  {name:8} {len(members):6} pins, {early[2]:8.1f} to {late[2]:8.1f} ps, "
                  f"spread {late[2] - early[2]:6.1f} ps")
        inside = [pin for pin in pins if level(pin[0], instances) != "top"]
        if inside:
            spread = max(pin[2] for pin in inside) - min(pin[2] for pin in inside)
            print(f"  all partitions together: spread {spread:.1f} ps")

        # VERDICT
        latest = max(pins, key=lambda pin: pin[2])
        earliest = min(pins, key=lambda pin: pin[2])
        print(f"  latest   {latest[2]:8.1f} ps at {latest[0]}")
        print(f"  earliest {earliest[2]:8.1f} ps at {earliest[0]}")
        passed &= verdict(f"{clock}_insertion", latest[2] <= insertion_limit, f"{latest[2]:.1f} ps",
                          f"<= {insertion_limit:g} ps")
        skew = latest[2] - earliest[2]
        passed &= verdict(f"{clock}_skew", skew <= skew_limit, f"{skew:.1f} ps", f"<= {skew_limit:g} ps")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew over every register clock pin")
    parser.add_argument("--arrivals", required=True, help="table of the flat timing session")
    parser.add_argument("--limits", nargs="+", required=True, help="CLOCK:INSERTION_PS:SKEW_PS")
    parser.add_argument("--instances", nargs="*", default=[], help="partition instances, for the breakdown")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()
    limits = ", ".join(f"{text.split(':')[0]} <= {'/'.join(text.split(':')[1:])} ps" for text in args.limits)
    run_check("clock_insertion", f"insertion/skew {limits}", lambda: check(args))


if __name__ == "__main__":
    main()
