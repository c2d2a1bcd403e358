#!/usr/bin/env python3
"""Flow slack against sign-off slack at the worst ends of each clock."""
import argparse
import re
import sys

CHECKS = ("setup", "hold", "recovery", "removal")
HEADER = ["clock", "check", "endpoint", "slack"]
LISTED = 20


faults = []


def fail(message):
    faults.append(f"correlation: FAIL  {message}")


def read_lines(path):
    try:
        with open(path) as channel:
            return channel.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"cannot read {path}: not text")
    return None


def check_of(delay, role):
    """Sign-off's check name in the flow's terms: recovery and removal as such, others by min or max."""
    if role in ("recovery", "removal"):
        return role
    if delay == "max" and role.endswith("setup"):
        return "setup"
    if delay == "min" and role.endswith("hold"):
        return "hold"
    return None


def flow_ends(path):
    """Worst flow slack and its clock for each (check, endpoint)."""
    lines = read_lines(path)
    if lines is None:
        return None
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not start with the header {' '.join(HEADER)}")
        return None
    ends = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            clock, check, endpoint, slack = fields
            slack = float(slack)
        except ValueError:
            fail(f"unreadable line {number} in {path}: {line}")
            return None
        if check not in CHECKS:
            fail(f"unknown check on line {number} in {path}: {line}")
            return None
        key = (check, endpoint)
        if key not in ends or slack < ends[key][1]:
            ends[key] = (clock, slack)
    if not ends:
        fail(f"{path} holds no ends")
        return None
    return ends


def signoff_ends(path):
    """Worst sign-off slack for each (check, endpoint), from the slack rows of its table."""
    lines = read_lines(path)
    if lines is None:
        return None
    ends = {}
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        try:
            delay, role, slack, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
        except (IndexError, ValueError):
            fail(f"unreadable slack row {number} in {path}: {line}")
            return None
        check = check_of(delay, role)
        if check is None or not endpoint:
            fail(f"unreadable slack row {number} in {path}: {line}")
            return None
        key = (check, endpoint)
        if key not in ends or slack < ends[key]:
            ends[key] = slack
    if not ends:
        fail(f"{path} holds no slack rows")
        return None
    return ends


def read_explanations(path):
    """Lines of level, corner, endpoint glob and reason. Only * and ? are wildcards."""
    lines = read_lines(path)
    if lines is None:
        return None
    entries = []
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 3)
        if len(fields) < 4:
            fail(f"unreadable line {number} in {path}: {line}")
            return None
        patterns = [re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in field) + r"\Z")
                    for field in fields[:3]]
        entries.append({"line": number, "patterns": patterns, "reason": fields[3], "used": 0})
    return entries


def explanation_for(entries, level, corner, endpoint):
    for entry in entries:
        if all(pattern.match(value) for pattern, value in zip(entry["patterns"], (level, corner, endpoint))):
            entry["used"] += 1
            return entry
    return None


def table(rows, literal):
    """A simple reStructuredText table, with the endpoints as literals where it goes to the file."""
    if literal:
        rows = [rows[0]] + [row[:2] + [f"``{row[2]}``"] + row[3:] for row in rows[1:]]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [cell.rjust(width) if 3 <= column <= 5 else cell.ljust(width) for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def compare(level, corner, flow_path, signoff_path, entries, limit, count, text, plain):
    flow = flow_ends(flow_path)
    signoff = signoff_ends(signoff_path)
    title = f"{level}, {corner} corner"
    for lines in (text, plain):
        lines += [title, "-" * len(title), ""]
    if flow is None or signoff is None:
        for lines in (text, plain):
            lines += ["Not compared, because an input could not be read.", ""]
        return None

    unmatched = sorted(key for key in signoff if key not in flow)
    for check, endpoint in unmatched[:LISTED]:
        fail(f"{level} {corner} sign-off {check} end {endpoint} has no flow counterpart")
    if len(unmatched) > LISTED:
        fail(f"{level} {corner} {len(unmatched) - LISTED} further sign-off ends have no flow counterpart")
    untimed = sorted(key for key in flow if key not in signoff)
    for check, endpoint in untimed[:LISTED]:
        fail(f"{level} {corner} flow {check} end {endpoint} is not in sign-off's table")
    if len(untimed) > LISTED:
        fail(f"{level} {corner} {len(untimed) - LISTED} further flow ends are not in sign-off's table")

    # the worst sign-off ends of each clock, by the flow's clock of each end
    groups = {}
    for (check, endpoint), slack in signoff.items():
        if (check, endpoint) in flow:
            clock = flow[(check, endpoint)][0]
            groups.setdefault((clock, check), []).append((slack, endpoint))
    available = {}
    for (check, endpoint), (clock, slack) in flow.items():
        available[(clock, check)] = available.get((clock, check), 0) + 1
    for clock in sorted({clock for clock, check in available} - {"unclocked"}):
        for check in ("setup", "hold"):
            if (clock, check) not in available:
                fail(f"{level} {corner} {clock}: no {check} ends in {flow_path}")

    rows = [["clock", "check", "endpoint", "sign-off (ns)", "flow (ns)", "difference (ns)", "note"]]
    counts = {"rows": 0, "over": 0, "explained": 0}
    reasons = {}
    worst = 0.0
    for clock, check in sorted(available, key=lambda key: (key[0], CHECKS.index(key[1]))):
        chosen = sorted(groups.get((clock, check), []))[:count]
        expected = min(count, available[(clock, check)])
        if len(chosen) < expected:
            fail(f"{level} {corner} {clock} {check}: {len(chosen)} ends found, {expected} expected")
        for slack, endpoint in chosen:
            flow_slack = flow[(check, endpoint)][1]
            difference = flow_slack - slack
            worst = difference if abs(difference) > abs(worst) else worst
            note = ""
            if abs(difference) > limit:
                counts["over"] += 1
                entry = explanation_for(entries, level, corner, endpoint)
                if entry is None:
                    note = "over"
                    fail(f"{level} {corner} {clock} {check} {endpoint} differs by {difference:+.3f} ns")
                else:
                    counts["explained"] += 1
                    note = f"explained ({entry['line']})"
                    reasons[entry["line"]] = entry["reason"]
            rows.append([clock, check, endpoint, f"{slack:.3f}", f"{flow_slack:.3f}", f"{difference:+.3f}", note])
            counts["rows"] += 1

    summary = (f"The worst sign-off ends of each clock and check ({count} at most, {counts['rows']} in all) against the "
               f"flow's slack at the same end. The largest difference is {worst:+.3f} ns. Ends over {limit:.3f} ns: "
               f"{counts['over']}, explained: {counts['explained']}.")
    explanations = [f"- Explanation {line}: {reason}" for line, reason in sorted(reasons.items())]
    for lines, literal in ((text, True), (plain, False)):
        lines += [summary, ""] + table(rows, literal) + [""]
        if explanations:
            lines += explanations + [""]
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--compare", nargs=4, action="append", required=True, metavar=("LEVEL", "CORNER", "FLOW_TSV", "SIGNOFF_TSV"))
parser.add_argument("--explained", required=True)
parser.add_argument("--limit", type=float, default=0.05, help="ns")
parser.add_argument("--count", type=int, default=20, help="ends of each clock and check")
parser.add_argument("--out", required=True)
args = parser.parse_args()

entries = read_explanations(args.explained) or []
text = ["Flow and sign-off slack", "=======================", ""]
plain = []
totals = {"tables": 0, "rows": 0, "over": 0, "explained": 0}
for level, corner, flow_path, signoff_path in args.compare:
    counts = compare(level, corner, flow_path, signoff_path, entries, args.limit, args.count, text, plain)
    if counts is not None:
        totals["tables"] += 1
        for key in ("rows", "over", "explained"):
            totals[key] += counts[key]

notes = [f"correlation: explanation on line {entry['line']} matches no end over the limit" for entry in entries if not entry["used"]]
result = faults or [f"correlation: PASS  {totals['tables']} tables, {totals['rows']} ends, "
                          f"{totals['rows'] - totals['over']} within {args.limit:.3f} ns, {totals['explained']} explained"]
try:
    with open(args.out, "w") as channel:
        channel.write("\n".join(text + ["Result", "------", "", "::", ""] + ["    " + line for line in notes + result]) + "\n")
except OSError as error:
    fail(f"cannot write {args.out}: {error.strerror}")
    result = faults
print("\n".join(plain + notes + result))
sys.exit(1 if faults else 0)
