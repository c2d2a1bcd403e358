#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BLOCK = re.compile(r"LATENCY (\S+) block (\d+) frame (\d+) channel ([0-3]) marker (\d+) (accepted|predicted) "
                   r"marker_edge (\d+) load_edge (\d+) clk_smp (\d+) clk_qtr (\d+)")
SUMMARY = re.compile(r"LATENCY (\S+) longest (\d+) model (\d+) blocks (\d+) limit (\d+)")


def read_log(path, blocks, summaries):
    lines = path.read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        raise SystemExit(f"{path}: the run did not pass")
    for number, line in enumerate(lines, 1):
        if not line.startswith("LATENCY"):
            continue
        match = BLOCK.fullmatch(line)
        if match:
            case, block, frame, channel, marker, kind, marker_edge, load_edge, smp, qtr = match.groups()
            if -(-int(smp) // 4) != int(qtr) or int(load_edge) - int(marker_edge) != int(smp):
                raise SystemExit(f"{path}:{number}: inconsistent figures: {line}")
            blocks.setdefault(case, []).append({
                "block": int(block), "frame": int(frame), "channel": int(channel), "marker": int(marker),
                "kind": kind, "marker_edge": int(marker_edge), "load_edge": int(load_edge),
                "smp": int(smp), "qtr": int(qtr)})
            continue
        match = SUMMARY.fullmatch(line)
        if match:
            case, longest, model, count, limit = match.groups()
            summaries.setdefault(case, []).append((int(longest), int(model), int(count), int(limit)))
            continue
        raise SystemExit(f"{path}:{number}: cannot parse: {line}")


def table(header, rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return text + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", type=Path)
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    blocks = {}
    summaries = {}
    for path in args.logs:
        read_log(path, blocks, summaries)
    for case in args.cases:
        if not blocks.get(case):
            raise SystemExit(f"{case}: no latency lines")
        if len(summaries.get(case, [])) != 1:
            raise SystemExit(f"{case}: expected one summary line, found {len(summaries.get(case, []))}")
        longest, model, count, limit = summaries[case][0]
        if count != len(blocks[case]) or longest != max(row["qtr"] for row in blocks[case]):
            raise SystemExit(f"{case}: summary line disagrees with its block lines")
        if limit != args.limit:
            raise SystemExit(f"{case}: the bench checked against {limit}, not {args.limit}")

    text = ["Weight latency", "==============", ""]
    text.append("Each row is one block that met an empty output buffer. The latency runs from the clk_smp "
                "edge that samples the last symbol of the latest channel's marker at the pins to the edge "
                "that loads the block's weights, which lies 37 clk_smp edges before the dec_clk edge that "
                "shows the block's first word. clk_qtr is the edge count divided by 4, and the bench checks "
                f"it rounded up against the limit of {args.limit}. The runs read were "
                + ", ".join(path.name for path in args.logs) + ".")
    text.append("")

    rows = []
    for case in args.cases:
        worst = max(blocks[case], key=lambda row: row["smp"])
        rows.append([case, len(blocks[case]), min(row["smp"] for row in blocks[case]), worst["smp"],
                     f"{worst['smp'] / 4:.2f}", worst["qtr"], summaries[case][0][1], args.limit,
                     args.limit - worst["qtr"]])
    text += ["Summary", "-------", ""]
    text += table(["Case", "Blocks", "Shortest (clk_smp)", "Longest (clk_smp)", "Longest (clk_qtr)",
                   "Rounded up", "Model", "Limit", "Margin"], rows)

    for case in args.cases:
        text += [case, "-" * len(case), ""]
        rows = [[row["block"], row["channel"], row["marker"], row["kind"], row["marker_edge"], row["load_edge"],
                 row["smp"], f"{row['smp'] / 4:.2f}"] for row in blocks[case]]
        text += table(["Block", "Latest channel", "Marker end (symbol)", "Marker", "Marker edge", "Load edge",
                       "clk_smp", "clk_qtr"], rows)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    worst = max(max(row["qtr"] for row in blocks[case]) for case in args.cases)
    print(f"weight latency: longest {worst} clk_qtr cycles against {args.limit}, written to {args.out}")
    return 1 if worst > args.limit else 0


if __name__ == "__main__":
    sys.exit(main())
