#!/usr/bin/env python3
# The hand-off Liberty models against timing of the routed block, at each corner with the hand-off SPEF
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from handoff_check import shown

PROJECT = Path(__file__).resolve().parent.parent
SESSION = PROJECT / "scripts" / "handoff_model.tcl"
TIMEOUT_S = 1800

# One or two ports of every class, each with the clock of its registers, and every scan output
INPUTS = [
    ("smp_valid", "clk"), ("smp_first", "clk"), ("smp_data[0]", "clk"), ("smp_data[63]", "clk"),
    ("disp_ready", "clk"),
    ("reg_req", "reg_clk"), ("reg_we", "reg_clk"), ("reg_addr[0]", "reg_clk"), ("reg_addr[7]", "reg_clk"),
    ("reg_wdata[0]", "reg_clk"), ("reg_wdata[26]", "reg_clk"),
    ("scan_in[0]", "clk"), ("scan_in[1]", "clk"), ("scan_in[6]", "clk"), ("scan_in[7]", "reg_clk"),
    ("scan_en", "clk"), ("scan_en", "reg_clk"),
]
OUTPUTS = [
    ("smp_ready", "clk"), ("disp_valid", "clk"), ("disp_fault", "clk"), ("disp_beam[0]", "clk"),
    ("disp_data[0]", "clk"), ("disp_data[31]", "clk"),
    ("reg_ack", "reg_clk"), ("reg_rdata[0]", "reg_clk"), ("reg_rdata[31]", "reg_clk"),
    *[(f"scan_out[{chain}]", "clk") for chain in range(7)], ("scan_out[7]", "reg_clk"),
]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="hand-off folder with cbt.v, cbt_CORNER.lib and .spef")
    parser.add_argument("--db", required=True, help="the routed database the views were written from")
    parser.add_argument("--out", required=True, help="folder for the logs and the table")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="check FILE as the model of CORNER instead of cbt_CORNER.lib")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    return parser.parse_args()


# The model in a top of its own, with the block's ports
def write_wrapper(netlist, path):
    text = netlist.read_text()
    header = re.search(r"^module cbt \((.*?)\);\n(.*?)\n(?! (input|output) )", text, re.S | re.M)
    if not header:
        raise ValueError(f"no module cbt header in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = header.group(2)
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    path.write_text(f"module cbt_top ({', '.join(ports)});\n{declarations}\n"
                    f" cbt u_block (\n{connections});\nendmodule\n")


# Clock tree paths of the model: {(clock, min|max, rise|fall): ns}
def liberty_clock_paths(lib):
    found = {}
    text = lib.read_text()
    for clock in ("clk", "reg_clk"):
        start = text.find(f'pin("{clock}") {{')
        if start < 0:
            raise ValueError(f"no pin {clock} in {lib}")
        body = text[start:text.find("\n    }", start)]
        for side, rise, fall in re.findall(
                r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"(\S+)\"\);\s*\}"
                r"\s*cell_fall\(scalar\) \{\s*values\(\"(\S+)\"\);", body):
            found[(clock, side, "rise")] = float(rise)
            found[(clock, side, "fall")] = float(fall)
    return found


def run(command, env, log):
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except FileNotFoundError:
        return f"no {command[0]} on PATH"
    except subprocess.TimeoutExpired:
        return f"{command[0]} ran over {TIMEOUT_S} s, see {log}"
    if status != 0:
        return f"{command[0]} exited with {status}, see {log}"
    unexpected = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith("[INFO ")]
    return f"{len(unexpected)} unexpected lines in {log}, first: {unexpected[0]}" if unexpected else None


# {(pass, kind, ...key): value or None} from one session's figures
def read_figures(path):
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is incomplete")
    figures = {}
    for line in lines[:-1]:
        words = line.split()
        if len(words) == 6 and words[1] == "clock":
            figures[tuple(words[:5])] = float(words[5])
        elif len(words) in (7, 8) and words[1] == "input":
            figures[tuple(words[:6])] = None if words[6] == "none" else float(words[6])
        elif len(words) == 7 and words[1] == "output":
            figures[tuple(words[:6])] = None if words[6] == "none" else float(words[6])
        else:
            raise ValueError(f"unparsed line in {path}: {line}")
    return figures


def check_corner(corner, args, handoff, out, libs, arcs):
    spef = handoff / f"cbt_{corner}.spef"
    for path in (spef, libs[corner]):
        if not path.is_file() or path.stat().st_size == 0:
            return {"error": f"missing or empty {path}"}
    threads = str(args.threads)
    block_out = out / f"block_{corner}.txt"
    model_out = out / f"model_{corner}.txt"
    block_env = dict(os.environ, MODEL_SIDE="block", MODEL_CORNER=corner, MODEL_DB=str(args.db),
                     MODEL_SPEF=str(spef), MODEL_ARCS=arcs, MODEL_OUT=str(block_out))
    model_env = dict(os.environ, MODEL_SIDE="model", MODEL_CORNER=corner, MODEL_LIB=str(libs[corner]),
                     MODEL_WRAPPER=str(out / "cbt_top.v"), MODEL_ARCS=arcs, MODEL_OUT=str(model_out))
    for path in (block_out, model_out):
        path.unlink(missing_ok=True)
    error = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, str(SESSION)], block_env,
                out / f"block_{corner}.log")
    error = error or run(["sta", "-no_splash", "-threads", threads, "-exit", str(SESSION)], model_env,
                         out / f"model_{corner}.log")
    if error:
        return {"error": error}
    try:
        return {"block": read_figures(block_out), "model": read_figures(model_out),
                "liberty": liberty_clock_paths(libs[corner])}
    except ValueError as problem:
        return {"error": str(problem)}


def value(number):
    return "-" if number is None else f"{number:.5f}"


def main():
    args = parse_args()
    handoff = Path(args.handoff)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split(",")
    tolerance = args.tolerance_ps / 1000

    libs = {corner: handoff / f"cbt_{corner}.lib" for corner in corners}
    for override in args.lib:
        corner, _, file = override.partition("=")
        if corner not in libs or not file:
            sys.exit(f"handoff_model_check: --lib {override} names no corner of {corners}")
        libs[corner] = Path(file)
    netlist = handoff / "cbt.v"
    for path in (netlist, Path(args.db)):
        if not path.is_file():
            print(f"handoff_model_check: FAIL, missing {path}")
            return 1
    write_wrapper(netlist, out / "cbt_top.v")
    arcs = "\n".join([f"input {port} {clock}" for port, clock in INPUTS] + [f"output {port} {clock}" for port, clock in OUTPUTS])

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(corners, pool.map(
            lambda corner: check_corner(corner, args, handoff, out, libs, arcs), corners)))

    lines = [
        f"Liberty models of {shown(handoff)} against the routed block {shown(args.db)}, func mode, the hand-off SPEF",
        "The model is written without derates and is compared with the block timed the same way; the block",
        "with the SDC's 5% derates is shown beside it. Times in ns; a difference over "
        f"{args.tolerance_ps:g} ps fails.",
        "",
    ]
    header = f"{'corner':6} {'arc':44} {'model':>9} {'block':>9} {'diff ps':>8} {'derated':>9}  result"
    compared = failures = 0

    def row(corner, arc, model, block, derated):
        nonlocal compared, failures
        compared += 1
        if model is None and block is None:
            verdict, difference = "FAIL, no arc on either side", "-"
        elif model is None or block is None:
            verdict, difference = "FAIL, arc on one side only", "-"
        else:
            difference = f"{(model - block) * 1000:8.2f}"
            verdict = "pass" if abs(model - block) <= tolerance else "FAIL"
        failures += verdict != "pass"
        lines.append(f"{corner:6} {arc:44} {value(model):>9} {value(block):>9} {difference:>8} "
                     f"{value(derated):>9}  {verdict}")

    for corner, found in results.items():
        if "error" in found:
            lines.append(f"{corner}: FAIL, {found['error']}")
            compared += 1
            failures += 1
            continue
        block, model, liberty = found["block"], found["model"], found["liberty"]
        lines.append(header)
        for clock in ("clk", "reg_clk"):
            for side in ("min", "max"):
                for rf in ("rise", "fall"):
                    key = ("clock", clock, side, rf)
                    row(corner, f"{clock} {side} clock tree path, {rf}", liberty.get((clock, side, rf)),
                        block.get(("underated", *key)), block.get(("derated", *key)))
            mean = block.get(("derated", "clock", clock, "mean", "rise"))
            lines.append(f"{corner:6} {clock + ' mean leaf latency (no Liberty figure)':44} {'-':>9} "
                         f"{value(block.get(('underated', 'clock', clock, 'mean', 'rise'))):>9} {'-':>8} "
                         f"{value(mean):>9}  info")
        for port, clock in INPUTS:
            for check in ("setup", "hold"):
                for rf in ("rise", "fall"):
                    key = ("input", port, clock, check, rf)
                    row(corner, f"{port} {check} to {clock}, {rf}", model.get(("underated", *key)),
                        block.get(("underated", *key)), block.get(("derated", *key)))
        for port, clock in OUTPUTS:
            for rf in ("rise", "fall"):
                key = ("output", port, clock, "max", rf)
                row(corner, f"{port} from {clock}, {rf}", model.get(("underated", *key)),
                    block.get(("underated", *key)), block.get(("derated", *key)))
        lines.append("")

    lines.append(f"handoff_model_check: {'FAIL' if failures else 'PASS'}, {compared - failures} of {compared} "
                 f"figures within {args.tolerance_ps:g} ps")
    table = "\n".join(lines) + "\n"
    (out / "handoff_model_check.txt").write_text(table)
    print(table, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
