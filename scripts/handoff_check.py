#!/usr/bin/env python3
# Stand-alone OpenSTA timing of the hand-off views against sign-off's worst setup and hold slack
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SESSION = PROJECT / "scripts" / "handoff_sta.tcl"
TIMEOUT_S = 1800


def shown(path):
    """A path under the project's root, given from the root, so that reports read the same in every checkout."""
    path = os.path.abspath(str(path))
    return os.path.relpath(path, PROJECT) if path.startswith(f"{PROJECT}{os.sep}") else path


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="hand-off folder with cbt.v, cbt_CORNER.spef, cbt_MODE.sdc")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--out", required=True, help="folder for the logs and the table")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="time MODE with FILE instead of the hand-off's cbt_MODE.sdc")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    return parser.parse_args()


# One fresh sta session; its figures, or the reason it gave none.
def run_session(case, netlist, sdc, spef, out, threads):
    mode, corner = case
    log = out / f"handoff_check_{mode}_{corner}.log"
    env = dict(os.environ, HANDOFF_CORNER=corner, HANDOFF_NETLIST=str(netlist), HANDOFF_SDC=str(sdc),
               HANDOFF_SPEF=str(spef))
    command = ["sta", "-no_splash", "-threads", str(threads), "-exit", str(SESSION)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except FileNotFoundError:
        return {"error": "no sta on PATH"}
    except subprocess.TimeoutExpired:
        return {"error": f"sta ran over {TIMEOUT_S} s, see {log}"}
    found = {}
    unknown = []
    for line in log.read_text().splitlines():
        if match := re.fullmatch(r"worst slack (max|min) (\S+)", line):
            found["setup" if match.group(1) == "max" else "hold"] = float(match.group(2))
        elif match := re.fullmatch(r"handoff_sta: extraction (\S+)", line):
            found["extraction"] = match.group(1)
        elif match := re.fullmatch(r"handoff_sta: unannotated loaded drivers (\d+)", line):
            found["unannotated"] = int(match.group(1))
        elif line == "handoff_sta: done":
            found["done"] = True
        elif line.strip():
            unknown.append(line)
    if status != 0:
        return {"error": f"sta exited with {status}, see {log}"}
    if unknown:
        return {"error": f"{len(unknown)} unexpected lines in {log}, first: {unknown[0]}"}
    missing = [key for key in ("extraction", "unannotated", "setup", "hold", "done") if key not in found]
    if missing:
        return {"error": f"no {', '.join(missing)} in {log}"}
    if found["unannotated"]:
        return {"error": f"{found['unannotated']} loaded drivers have no parasitics, see {log}"}
    return found


def main():
    args = parse_args()
    handoff = Path(args.handoff)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    tolerance = args.tolerance_ps / 1000

    sdcs = {mode: handoff / f"cbt_{mode}.sdc" for mode in modes}
    for override in args.sdc:
        mode, _, file = override.partition("=")
        if mode not in sdcs or not file:
            sys.exit(f"handoff_check: --sdc {override} names no mode of {modes}")
        sdcs[mode] = Path(file)
    netlist = handoff / "cbt.v"
    spefs = {corner: handoff / f"cbt_{corner}.spef" for corner in corners}
    report_path = Path(args.report)

    missing = [str(path) for path in [netlist, report_path, *sdcs.values(), *spefs.values()]
               if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"handoff_check: FAIL, missing or empty {path}")
        return 1
    figures = json.loads(report_path.read_text()).get("figures")
    if not isinstance(figures, dict):
        print(f"handoff_check: FAIL, {report_path} has no figures")
        return 1

    cases = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(cases, pool.map(
            lambda case: run_session(case, netlist, sdcs[case[0]], spefs[case[1]], out, args.threads), cases)))

    lines = [
        f"Stand-alone OpenSTA on {shown(handoff)} against sign-off's {shown(report_path)}",
        f"Worst slack in ns; a difference over {args.tolerance_ps:g} ps fails.",
        "",
        f"{'mode':6} {'corner':7} {'sign-off setup':>14} {'sta setup':>10} {'diff ps':>8} "
        f"{'sign-off hold':>13} {'sta hold':>9} {'diff ps':>8}  result",
    ]
    failures = 0
    for (mode, corner), found in results.items():
        if "error" in found:
            lines.append(f"{mode:6} {corner:7} FAIL, {found['error']}")
            failures += 1
            continue
        row = [f"{mode:6} {corner:7}"]
        verdict = "pass"
        for check, width in (("setup", (14, 10)), ("hold", (13, 9))):
            key = f"{check}_slack_{mode}_{found['extraction']}_ns"
            if key not in figures:
                row.append(f"no {key} in the report")
                verdict = "FAIL"
                continue
            signoff = float(figures[key])
            difference = found[check] - signoff
            row.append(f"{signoff:{width[0]}.6f} {found[check]:{width[1]}.6f} {difference * 1000:8.2f}")
            if abs(difference) > tolerance:
                verdict = "FAIL"
        lines.append(" ".join(row) + f"  {verdict}")
        failures += verdict != "pass"

    lines.append("")
    lines.append(f"handoff_check: {'FAIL' if failures else 'PASS'}, {len(cases) - failures} of {len(cases)} "
                 f"mode and corner pairs within {args.tolerance_ps:g} ps")
    table = "\n".join(lines) + "\n"
    (out / "handoff_check.txt").write_text(table)
    print(table, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
