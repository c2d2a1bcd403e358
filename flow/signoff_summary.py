#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def own_rows(pending):
    rows = {}
    for line in pending.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


# A row covers a step when its key is the step's name, or when its reason names the step's
# make target (as in "measured by make check-mrc_chan").
def pending_key(step, rows):
    target = re.compile(r"\bmake " + re.escape(step) + r"(?![\w-])")
    for key, reason in rows.items():
        if key == step or target.search(reason):
            return key
    return None


def last_line(log, pattern=None):
    if not log.exists():
        return ""
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not re.match(r"make(\[\d+\])?: ", line)]
    if pattern:
        lines = [line for line in lines if re.match(pattern, line)]
    return lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", required=True, type=pathlib.Path)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--signoff-steps", nargs="*", default=[])
    parser.add_argument("step", nargs="+")
    args = parser.parse_args()

    rows = own_rows(args.pending) if args.pending.exists() else {}
    table = []
    failed = 0
    for step in args.step:
        log = args.steps / f"{step}.log"
        status_file = args.steps / f"{step}.status"
        if not status_file.exists():
            table.append((step, "not run", "", ""))
            failed += 1
            continue
        status, seconds = (status_file.read_text().split() + ["0"])[:2]
        minutes = f"{int(seconds) / 60:.1f}"
        verdict = last_line(log, r"SIGNOFF ") if step in args.signoff_steps else ""

        # the sign-off command applies its own pending rows, so only its exit status counts
        if status == "0":
            key = None if step in args.signoff_steps else pending_key(step, rows)
            note = verdict or (f"passes, and the pending row {key} names it" if key else "")
            table.append((step, "pass", minutes, note))
        elif step in args.signoff_steps:
            table.append((step, "fail", minutes, verdict or last_line(log)))
            failed += 1
        elif key := pending_key(step, rows):
            table.append((step, "pending", minutes, f"{key}: {last_line(log)}"))
        else:
            table.append((step, "fail", minutes, last_line(log)))
            failed += 1

    width = max(len(row[0]) for row in table) + 2
    lines = [f"{'step':<{width}}{'result':<10}{'minutes':>8}  note"]
    for step, result, minutes, note in table:
        lines.append(f"{step:<{width}}{result:<10}{minutes:>8}  {note[:100]}")
    lines.append("")
    lines.append(f"make signoff: {failed} of {len(table)} steps failed" if failed
                 else f"make signoff: every step passed or is pending ({len(table)} steps)")
    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
