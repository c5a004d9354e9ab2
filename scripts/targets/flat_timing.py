import argparse
import os
import sys

from readers import InputError, read_text, verdict

SUMMARY_HEADER = ["mode", "corner", "clock", "check", "worst_ps", "tns_ps", "failing"]
WORST_HEADER = ["check", "slack_ps", "start", "end", "start_clock", "end_clock"]
REFERENCE_HEADER = ["clock", "pin", "early_ps", "late_ps", "mean_ps", "registers"]


def read_table(path, header):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path} does not begin with its header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        raise InputError(f"{path}: {key} '{row[key]}' is no number")


def judge(folder, limit):
    summary_path = os.path.join(folder, "summary.tsv")
    worst_path = os.path.join(folder, "worst.tsv")
    rows = read_table(summary_path, SUMMARY_HEADER)
    worst = read_table(worst_path, WORST_HEADER)
    if not rows:
        raise InputError(f"{summary_path} holds no clock")
    mode, corner = rows[0]["mode"], rows[0]["corner"]
    session = f"{mode}_{corner}"

    # TABLE
    print(f"flat timing, mode {mode}, corner {corner}")
    print(f"  {'clock':10} {'setup worst':>12} {'setup TNS':>14} {'ends':>6} "
          f"{'hold worst':>12} {'hold TNS':>14} {'ends':>6}")
    figures = {}
    for clock in dict.fromkeys(row["clock"] for row in rows):
        cells = []
        for check in ("setup", "hold"):
            found = [row for row in rows if row["clock"] == clock and row["check"] == check]
            if len(found) != 1:
                raise InputError(f"{summary_path}: {len(found)} {check} rows for {clock}")
            row = found[0]
            if row["worst_ps"] == "none":
                cells += ["no path", "", ""]
                continue
            figures[(clock, check)] = number(row, "worst_ps", summary_path)
            total = number(row, "tns_ps", summary_path)
            cells += [f"{figures[(clock, check)]:.1f} ps", f"{total:.1f} ps", row["failing"]]
        print(f"  {clock:10} {cells[0]:>12} {cells[1]:>14} {cells[2]:>6} {cells[3]:>12} {cells[4]:>14} {cells[5]:>6}")

    # REFERENCE OF THE PORT BUDGETS
    reference_path = os.path.join(folder, "reference.tsv")
    for row in read_table(reference_path, REFERENCE_HEADER):
        mean = number(row, "mean_ps", reference_path)
        print(f"  reference {row['clock']}: {row['pin']}, nearest the mean of {row['registers']} top registers "
              f"({mean:.1f} ps)")

    # WORST ENDPOINTS
    for check in ("setup", "hold"):
        paths = [row for row in worst if row["check"] == check][:3]
        for row in paths:
            slack = number(row, "slack_ps", worst_path)
            print(f"  worst {check:5} {slack:9.1f} ps  {row['start']} ({row['start_clock']}) "
                  f"-> {row['end']} ({row['end_clock']})")
    print(f"  paths: {os.path.join(folder, 'paths.rpt')}")

    # VERDICT
    passed = True
    for check in ("setup", "hold"):
        if ("all", check) not in figures:
            raise InputError(f"{summary_path}: no {check} path in the whole design")
        slack = figures[("all", check)]
        passed &= verdict(f"flat_{check}_{session}", slack >= limit, f"{slack:.1f} ps", f">= {limit:g} ps")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of flat timing sessions against a least slack")
    parser.add_argument("sessions", nargs="+", help="folders that hold summary.tsv and worst.tsv")
    parser.add_argument("--limit", type=float, default=0.0, help="least slack in ps")
    parser.add_argument("--note", default="", help="printed ahead of the verdicts, such as estimated wires")
    args = parser.parse_args()
    status = 0
    for folder in args.sessions:
        if args.note:
            print(f"note: {args.note}")
        name = os.path.basename(os.path.normpath(folder))
        try:
            if not judge(folder, args.limit):
                status = max(status, 1)
        except InputError as error:
            verdict(f"flat_timing_{name}", False, "unread", f">= {args.limit:g} ps", str(error))
            status = 2
        except Exception as error:
            verdict(f"flat_timing_{name}", False, "unread", f">= {args.limit:g} ps", f"{type(error).__name__}: {error}")
            status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
