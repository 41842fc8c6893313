#!/usr/bin/env python3
"""Power tables of cbt by class and unit, from the estimate or from sign-off's own instance table."""
import argparse
import collections
import re
import sys

# Calibration against release 1.1, sign-off run S10 (busy_fix/6_final.odb, 46.067 mW). The estimate of the
# same database with placement parasitics gave 46.693 mW raw, and every class was within 7 % of sign-off's,
# so one factor is used.
CALIBRATION = 46.067 / 46.693

# Registers clocked in at least this share of cycles and loading a new value on fewer than this many of
# their clock edges are listed as candidates for finer gating.
BUSY_CLOCK_SHARE = 0.5
IDLE_TOGGLES_PER_EDGE = 0.05
MIN_GROUP_FLOPS = 4

CLASSES = ["clock_tree", "clock_gate", "register_clock", "register_data", "logic", "sram", "leakage"]
TITLES = {
    "clock_tree": "clock tree",
    "clock_gate": "clock gates",
    "register_clock": "reg clock pins",
    "register_data": "reg data",
    "logic": "combinational",
    "sram": "SRAM",
    "leakage": "leakage",
}
CLOCK_TREE_NAME = re.compile(r"(^|/)(clkbuf_|clkload|clock_split_|delaybuf_|sram_clk_)")


def fail(message):
    print(f"power_table: FAIL, {message}")
    sys.exit(1)


def unit_of(instance):
    return instance.split("/", 1)[0] if "/" in instance else "top"


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


def read_tsv(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[: len(columns)] != columns:
        fail(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < len(columns):
            fail(f"{path} line {index} has {len(fields)} fields")
        rows.append(dict(zip(columns, fields)))
    return rows


def classify_signoff(instance, cell):
    """Class of one row of sign-off's table, from the cell and the instance name alone."""
    if cell.startswith("RM_"):
        return "sram"
    if "lgcp" in cell:
        return "clock_gate"
    if re.match(r"sg13g2_s?dfr|sg13g2_dl", cell):
        return "register"
    if CLOCK_TREE_NAME.search(instance):
        return "clock_tree"
    return "logic"


def tabulate(rows):
    """Watts by (unit, class). rows hold instance, class, internal, switching, leakage and clock pin power."""
    table = collections.defaultdict(float)
    for row in rows:
        kind = row["class"]
        unit = "clock tree" if kind == "clock_tree" else unit_of(row["instance"])
        table[unit, "leakage"] += row["leakage"]
        if kind == "clock_gate":
            # A gate's own output is a clock net, so its switching power goes with the tree's wire.
            table[unit, "clock_gate"] += row["internal"]
            table["clock tree", "clock_tree"] += row["switching"]
        elif kind == "register":
            if row["clock_pin"] is None:
                table[unit, "register_clock"] += row["internal"] + row["switching"]
            else:
                table[unit, "register_clock"] += row["clock_pin"]
                table[unit, "register_data"] += row["internal"] - row["clock_pin"] + row["switching"]
        else:
            table[unit, kind] += row["internal"] + row["switching"]
    return table


def unit_key(unit):
    if unit == "clock tree":
        return (0, unit)
    if unit == "top":
        return (2, unit)
    return (1, [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unit)])


def print_table(table, title, combined_registers=False):
    classes = list(CLASSES)
    if combined_registers:
        classes.remove("register_data")
    units = sorted({unit for unit, _ in table}, key=unit_key)
    width = max(len(unit) for unit in units + ["total"])
    heads = [TITLES[kind] if not (combined_registers and kind == "register_clock") else "registers"
             for kind in classes]
    print(title)
    print(f"{'unit':<{width}}  " + "  ".join(f"{head:>14}" for head in heads) + f"  {'total':>9}")
    for unit in units:
        values = [table.get((unit, kind), 0.0) * 1e3 for kind in classes]
        print(f"{unit:<{width}}  " + "  ".join(f"{value:14.3f}" for value in values) + f"  {sum(values):9.3f}")
    totals = [sum(table.get((unit, kind), 0.0) for unit in units) * 1e3 for kind in classes]
    print(f"{'total':<{width}}  " + "  ".join(f"{value:14.3f}" for value in totals) + f"  {sum(totals):9.3f}")
    print("(mW)")
    print()
    return dict(zip(classes, totals))


def read_saif(path):
    """Toggle counts and time high of the nets directly inside the design, and the run's duration in ns."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        fail(f"{path} has no TIMESCALE or DURATION")
    unit_ns = int(scale.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)]
    duration_ns = int(duration.group(1)) * unit_ns
    # The design's nets sit three scopes down: power_dump, bench, dut. Deeper scopes are cell internals.
    nets = {}
    scopes = []
    in_net = False
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("(INSTANCE "):
            scopes.append(stripped[len("(INSTANCE "):].strip())
            continue
        if stripped == "(NET":
            in_net = True
            continue
        if stripped == ")":
            if in_net:
                in_net = False
            elif scopes:
                scopes.pop()
            continue
        if in_net and scopes == ["power_dump", "bench", "dut"]:
            match = re.fullmatch(r"\((.+?) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\).*\)", stripped)
            if not match:
                fail(f"SAIF net line not understood: {stripped!r}")
            # Bits of vectors come escaped (smp_data\[0\]), the netlist's escaped names do not.
            name = match.group(1).replace("\\", "")
            high, toggles = int(match.group(3)), int(match.group(4))
            nets[name] = (toggles, high * unit_ns)
    if not nets:
        fail(f"{path} holds no nets under power_dump/bench/dut")
    return nets, duration_ns


def command_activity(arguments):
    nets, duration_ns = read_saif(arguments.saif)
    with open(arguments.out, "w") as file:
        for name, (toggles, high_ns) in sorted(nets.items()):
            file.write(f"{name}\t{toggles / duration_ns:.9g}\t{min(high_ns / duration_ns, 1.0):.6f}\n")
    with open(arguments.duration, "w") as file:
        file.write(f"{duration_ns:.3f}\n")
    print(f"power_table: {len(nets)} nets over {duration_ns:.1f} ns")


def read_estimate(path):
    columns = ["instance", "cell", "class", "internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_w"]
    rows = []
    for row in read_tsv(path, columns):
        where = f"{path} {row['instance']}"
        rows.append({
            "instance": row["instance"],
            "class": row["class"],
            "internal": number(row["internal_w"], where),
            "switching": number(row["switching_w"], where),
            "leakage": number(row["leakage_w"], where),
            "clock_pin": number(row["clock_pin_w"], where) if row["class"] == "register" else None,
        })
    return rows


def read_signoff(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = []
    for row in read_tsv(path, columns):
        where = f"{path} {row['instance']}"
        rows.append({
            "instance": row["instance"],
            "class": classify_signoff(row["instance"], row["cell"]),
            "internal": number(row["internal_w"], where),
            "switching": number(row["switching_w"], where),
            "leakage": number(row["leakage_w"], where),
            "clock_pin": None,
        })
    return rows


def gating(registers, nets):
    """Gating efficiency by unit and the busy-clock, idle-data register groups."""
    roots = {}
    for clock in {row["clock"] for row in registers}:
        if clock not in nets:
            fail(f"clock {clock!r} has no simulated activity")
        roots[clock] = nets[clock][0] / 2
    edges = collections.defaultdict(lambda: [0, 0.0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in registers:
        for net in (row["clock_net"], row["q_net"]):
            if net and net not in nets:
                fail(f"register net {net!r} has no simulated activity")
        root = roots[row["clock"]]
        clocked = nets[row["clock_net"]][0] / 2
        toggles = nets[row["q_net"]][0] if row["q_net"] else 0
        unit = unit_of(row["instance"])
        edges[unit][0] += 1
        edges[unit][1] += clocked
        edges[unit][2] += root
        stem = re.sub(r"\$_.*$", "", row["instance"])
        stem = re.sub(r"\[\d+\]$", "", stem)
        group = groups[stem]
        group[0] += 1
        group[1] += clocked
        group[2] += root
        group[3] += toggles
    print("Clock gating by unit (share of register clock edges gated off)")
    width = max(len(unit) for unit in edges)
    print(f"{'unit':<{width}}  {'flops':>6}  {'gated off':>9}")
    all_clocked = all_root = 0.0
    for unit in sorted(edges, key=unit_key):
        flops, clocked, root = edges[unit]
        all_clocked += clocked
        all_root += root
        print(f"{unit:<{width}}  {flops:6d}  {100 * (1 - clocked / root):8.1f}%")
    print(f"{'all':<{width}}  {len(registers):6d}  {100 * (1 - all_clocked / all_root):8.1f}%")
    print()
    print(f"Register groups of {MIN_GROUP_FLOPS} or more flops clocked in at least {100 * BUSY_CLOCK_SHARE:.0f}% "
          f"of cycles that load a new value on fewer than {IDLE_TOGGLES_PER_EDGE} of their clock edges")
    listed = []
    for stem, (flops, clocked, root, toggles) in groups.items():
        share = clocked / root if root else 0.0
        per_edge = toggles / clocked if clocked else 0.0
        if flops >= MIN_GROUP_FLOPS and share >= BUSY_CLOCK_SHARE and per_edge < IDLE_TOGGLES_PER_EDGE:
            listed.append((flops * share, stem, flops, share, per_edge))
    width = max([len(entry[1]) for entry in listed] + [5])
    print(f"{'group':<{width}}  {'flops':>5}  {'clocked':>7}  {'Q toggles/edge':>14}")
    for _, stem, flops, share, per_edge in sorted(listed, reverse=True):
        print(f"{stem:<{width}}  {flops:5d}  {100 * share:6.1f}%  {per_edge:14.4f}")
    print(f"{len(listed)} groups, {sum(entry[2] for entry in listed)} flops")
    print()


def command_estimate(arguments):
    rows = read_estimate(arguments.instances)
    table = tabulate(rows)
    totals = print_table(table, "Estimated power by unit and class")
    raw = sum(totals.values())
    nets, duration_ns = read_saif(arguments.saif)
    registers = read_tsv(arguments.registers, ["instance", "clock", "clock_net", "q_net"])
    gating(registers, nets)
    calibrated = raw * CALIBRATION
    print(f"raw total {raw:.3f} mW, calibration {CALIBRATION:.4f} (release 1.1, S10)")
    print(f"ESTIMATE total {calibrated:.3f} mW")
    print(f"ESTIMATE workload energy {calibrated * duration_ns * 1e-3:.0f} nJ over {duration_ns:.1f} ns")


def command_signoff(arguments):
    rows = read_signoff(arguments.instances)
    table = tabulate(rows)
    totals = print_table(table, f"Sign-off power by unit and class ({arguments.instances})", combined_registers=True)
    print(f"sign-off total {sum(totals.values()):.3f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    activity = commands.add_parser("activity", help="net activity from a SAIF")
    activity.add_argument("--saif", required=True)
    activity.add_argument("--out", required=True)
    activity.add_argument("--duration", required=True)
    estimate = commands.add_parser("estimate", help="tables from an estimate run")
    estimate.add_argument("--instances", required=True)
    estimate.add_argument("--registers", required=True)
    estimate.add_argument("--saif", required=True)
    signoff = commands.add_parser("signoff", help="tables from sign-off's instances.tsv")
    signoff.add_argument("--instances", required=True)
    arguments = parser.parse_args()
    {"activity": command_activity, "estimate": command_estimate, "signoff": command_signoff}[arguments.command](arguments)


if __name__ == "__main__":
    main()
