#!/usr/bin/env python3
# Signal pin table (reStructuredText) of the integration notes, from the hand-off LEF
import re
import sys

PITCH = 0.96


def read_pins(lef_path, die_height):
    text = open(lef_path).read()
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        if "USE SIGNAL" not in body:
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
        if len(shapes) != 1:
            sys.exit(f"lef_pin_table: {name} has {len(shapes)} shapes, expected one")
        layer, x_low, y_low, x_high, y_high = shapes[0]
        if float(y_low) == 0.0:
            edge = "south"
        elif abs(float(y_high) - die_height) < 1e-6:
            edge = "north"
        else:
            sys.exit(f"lef_pin_table: {name} is on neither long edge")
        centre = round((float(x_low) + float(x_high)) / 2, 3)
        pins.append({"name": name, "direction": direction, "layer": layer, "edge": edge, "x": centre})
    return pins


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Group neighbours into runs of one bus with rising bits, a constant pitch and alternating layers, so that a
# row of the table describes every pin in it exactly.
def runs_of(edge_pins):
    runs = []
    for pin in edge_pins:
        bus, bit = split_bit(pin["name"])
        if runs:
            last = runs[-1][-1]
            last_bus, last_bit = split_bit(last["name"])
            if (bit is not None and bus == last_bus and last_bit is not None and bit == last_bit + 1
                    and abs(pin["x"] - last["x"] - PITCH) < 1e-3 and pin["layer"] != last["layer"]
                    and pin["direction"] == last["direction"]):
                runs[-1].append(pin)
                continue
        runs.append([pin])
    return runs


def pin_names(run):
    if len(run) == 1:
        return f"``{run[0]['name']}``"
    bus, first = split_bit(run[0]["name"])
    _, last = split_bit(run[-1]["name"])
    return f"``{bus}[{first}]`` to ``{bus}[{last}]``"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lef_pin_table.py cbt.lef")
    lef_path = sys.argv[1]
    size = re.search(r"SIZE (\S+) BY (\S+) ;", open(lef_path).read())
    die_height = float(size.group(2))
    pins = read_pins(lef_path, die_height)

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 10 12 34 8 18 18")
    print()
    print("   * - Edge")
    print("     - Order")
    print("     - Pins")
    print("     - Dir")
    print("     - x (um)")
    print("     - Layer")
    for edge in ("north", "south"):
        edge_pins = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["x"])
        order = 1
        for run in runs_of(edge_pins):
            last_order = order + len(run) - 1
            positions = str(order) if len(run) == 1 else f"{order} to {last_order}"
            places = f"{run[0]['x']:,.2f}" if len(run) == 1 else f"{run[0]['x']:,.2f} to {run[-1]['x']:,.2f}"
            layer = run[0]["layer"] if len(run) == 1 else f"{run[0]['layer']} first, alternating"
            direction = "in" if run[0]["direction"] == "input" else "out"
            print(f"   * - {edge}")
            print(f"     - {positions}")
            print(f"     - {pin_names(run)}")
            print(f"     - {direction}")
            print(f"     - {places}")
            print(f"     - {layer}")
            order = last_order + 1
        print(f"{edge}: {len(edge_pins)} signal pins", file=sys.stderr)


if __name__ == "__main__":
    main()
