#!/usr/bin/env python3
import argparse
import pathlib
import re


def remove_ports(text, ports):
    for port in ports:
        text = re.sub(r"(module\s+\S+\s*\()([^;]*?)\);",
                      lambda match: match.group(1) + drop_from_list(match.group(2), port) + ");",
                      text, count=1, flags=re.S)
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no output {port} in the netlist")
    return text


def drop_from_list(ports, port):
    names = [name.strip() for name in ports.split(",")]
    kept = [name for name in names if name != port]
    if len(kept) == len(names):
        raise SystemExit(f"no port {port} in the module header")
    return ",\n    ".join(kept)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input=value held during the proof")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints", default="")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    options = parser.parse_args()

    folder = pathlib.Path(options.folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # the scan outputs have no counterpart in the RTL, so the copy keeps them as plain wires
    netlist = pathlib.Path(options.netlist).read_text()
    (inputs / "net.v").write_text(remove_ports(netlist, options.remove_port))

    constants = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in options.hold))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {yaml_list(options.lib)}",
        # Registers are matched freely, because synthesis drops bits that nothing reads (the sign
        # bit of the correlator's peak register), which a one-to-one pairing refuses.
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(options.clock)}",
        f"constants: {{{constants}}}",
        # two clocks of one source: their crossings are timed by the constraints, not proved here
        "control_rule: off",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if options.hints:
        lines.append(f"hints: ['{options.hints}']")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
