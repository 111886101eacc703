#!/usr/bin/env python3
"""Prepare an eqcheck run folder: inputs one folder below, and the job file."""
import argparse
import pathlib
import re
import shutil


def drop_ports(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    start = re.search(r"^\s*module\s+\\?%s\b" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit(f"module {top} not found in the netlist")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        header, count = re.subn(r"(\(|,)\s*\\?%s\s*(?=,|\))" % re.escape(port), r"\1", header)
        if not count:
            raise SystemExit(f"port {port} not in the header of {top}")
        rest, count = re.subn(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*\\?%s\s*;)" % re.escape(port), r"wire\1", rest)
        if not count:
            raise SystemExit(f"no output declaration of {port} in {top}")
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r",\s*\)", ")", header)
    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", default="")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    run = pathlib.Path(args.dir).resolve()
    inputs = run / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for name in ("report.json", "eqcheck.log", "job.yaml"):
        (run / name).unlink(missing_ok=True)

    shutil.copy(args.reference, inputs / "ref.v")
    shutil.copy(args.reference + ".boxes", inputs / "ref.v.boxes")
    netlist = pathlib.Path(args.netlist).read_text()
    if args.drop_port:
        netlist = drop_ports(netlist, args.top, args.drop_port)
    (inputs / "net.v").write_text(netlist)

    # an x or an undriven net of the RTL may take any value in the netlist, as gatesyn's findings tell
    findings = pathlib.Path(args.reference + ".found")
    open_values = []
    if findings.exists():
        open_values = [line.strip() for line in findings.read_text().splitlines()
                       if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    (run / "open_values.txt").write_text("".join(line + "\n" for line in open_values))

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [%s]" % ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in args.liberty),
        "mode: replace",
        "golden_x: %s" % ("dont_care" if open_values else "free"),
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(f"'{clock}'" for clock in args.clock),
    ]
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if args.constant:
        pairs = (item.split("=") for item in args.constant)
        job.append("constants: {%s}" % ", ".join(f"{name}: {value}" for name, value in pairs))
    if args.hints:
        shutil.copytree(args.hints, inputs / "stages")
        job.append("hints: ['in/stages']")
    job += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (run / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
