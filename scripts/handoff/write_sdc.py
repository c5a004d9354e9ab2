import argparse
import re
import sys

# The sign-off SDC library that the project's SDC sources for its mean clock arrivals. The hand-off SDC
# names the register nearest each mean instead, so that it reads in any timer without that library.
SIGNOFF_SDC_LIBRARY = "/opt/signoff/sdc.tcl"
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups",
              "set_disable_timing", "set_case_analysis")
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
PORTS = re.compile(r"^set (\w+) (\[(?:get_ports|all_inputs|all_outputs)\b.*\])$", re.S)


class SdcError(Exception):
    pass


def statements(text, path):
    # Lines are joined while a bracket or brace is open; comments and blank lines stay as they are.
    items = []
    pending = []
    depth = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            items.append(("text", line, number))
            continue
        pending.append(line)
        depth += line.count("[") + line.count("{") - line.count("]") - line.count("}")
        if depth < 0:
            raise SdcError(f"{path}:{number}: a bracket closes that was never opened")
        if depth == 0:
            items.append(("command", " ".join(part.strip() for part in pending), number))
            pending = []
    if pending:
        raise SdcError(f"{path}: the file ends inside a command")
    return items


def read_references(path, corner):
    with open(path) as file:
        lines = file.read().splitlines()
    header = ["clock", "corner", "mean_ps", "reference_pin", "early_ps", "late_ps"]
    if not lines or lines[0].split("\t") != header:
        raise SdcError(f"{path} does not begin with its header")
    references = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise SdcError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        if row["corner"] != corner:
            raise SdcError(f"{path}:{number}: corner {row['corner']}, not {corner}")
        try:
            for key in ("mean_ps", "early_ps", "late_ps"):
                row[key] = float(row[key])
        except ValueError:
            raise SdcError(f"{path}:{number}: an arrival is no number")
        references[row["clock"]] = row
    return references


def check_reasons(items, path):
    # Every exception stands in a paragraph that opens with a comment, which gives its reason.
    paragraph_commented = False
    previous_blank = True
    for kind, text, number in items:
        if kind == "text" and not text.strip():
            previous_blank = True
            paragraph_commented = False
            continue
        if previous_blank:
            paragraph_commented = kind == "text"
        previous_blank = False
        if kind == "command" and text.split()[0] in EXCEPTIONS and not paragraph_commented:
            raise SdcError(f"{path}:{number}: {text.split()[0]} has no comment above it with its reason")


def write(args):
    with open(args.sdc) as file:
        items = statements(file.read(), args.sdc)
    check_reasons(items, args.sdc)
    references = read_references(args.references, args.corner)
    clocks = {}
    ports = {}
    output = [f"# Written by scripts/handoff/write_sdc.py from {args.sdc} for the routed {args.level} at "
              f"{args.corner}", ""]
    for kind, text, number in items:
        if kind == "text":
            output.append(text)
            continue
        words = text.split()
        if words[0] == "source":
            if words[1:] != [SIGNOFF_SDC_LIBRARY]:
                raise SdcError(f"{args.sdc}:{number}: sources {' '.join(words[1:])}, which the hand-off can't carry")
            if output and output[-1] == "":
                output.pop()
            continue
        match = REFERENCE.match(text)
        if match:
            variable, clock = match.groups()
            if clock not in references:
                raise SdcError(f"{args.references} has no reference for {clock}")
            reference = references[clock]
            clocks[variable] = (clock, reference["reference_pin"])
            output.append(f"# Budgets count from the mean {clock} arrival at {args.level}'s own registers, "
                          f"{reference['mean_ps']:.1f} ps at {args.corner}.")
            output.append(f"# The reference pin is the register nearest that mean ({reference['early_ps']:.1f} ps "
                          f"early, {reference['late_ps']:.1f} ps late).")
            continue
        match = PORTS.match(text)
        if match:
            ports[match.group(1)] = match.group(2)
            continue
        if words[0] == "set":
            raise SdcError(f"{args.sdc}:{number}: unknown variable setting '{text}'")
        for variable, expression in ports.items():
            text = re.sub(r"\$" + variable + r"\b", lambda _: expression, text)
        for expanded, variable in re.findall(r"(\{\*\})?\$(\w+)", text):
            if not expanded or variable not in clocks:
                raise SdcError(f"{args.sdc}:{number}: '{text}' still needs the variable {variable}")
        if "at_mean_arrival" in text:
            raise SdcError(f"{args.sdc}:{number}: '{text}' still needs the sign-off SDC library")
        for variable, (clock, pin) in clocks.items():
            text = text.replace("{*}$" + variable, f"-clock {clock} -reference_pin [get_pins {{{pin}}}]")
        output.append(text)
    if not clocks:
        raise SdcError(f"{args.sdc} counts no budget from a mean clock arrival")
    output += ["", "# PROPAGATED CLOCKS", "# The trees are built and extracted.", "set_propagated_clock [all_clocks]"]
    with open(args.out, "w") as file:
        file.write("\n".join(output) + "\n")
    print(f"sdc: {args.out} with {len(clocks)} clock references at {args.corner}")


def main():
    parser = argparse.ArgumentParser(description="A stand-alone SDC for one corner of a routed level")
    parser.add_argument("--sdc", required=True, help="the project's constraints of the mode")
    parser.add_argument("--references", required=True, help="table of the clock reference session")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write(args)
    except (SdcError, OSError) as error:
        print(f"FAIL handoff_sdc {args.out}: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
