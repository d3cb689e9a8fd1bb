import argparse
import csv
import re
import sys

SIDES = ("north", "east", "south", "west")
COLUMNS = ("pin", "direction", "use", "side", "layer", "x_um", "y_um", "index")


class LefError(Exception):
    pass


def read_abstract(path):
    macro, size, pins = None, None, {}
    pin, layer = None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
            elif key == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise LefError(f"{path}:{number}: origin {words[1]} {words[2]} is not at 0 0")
            elif key == "PIN":
                pin, layer = words[1], None
                pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
            elif key == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif key == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif key == "LAYER" and pin:
                layer = words[1]
            elif key == "RECT" and pin:
                if layer is None or len(words) != 5:
                    raise LefError(f"{path}:{number}: unparsed shape {line.strip()!r}")
                pins[pin]["shapes"].append((layer, *map(float, words[1:5])))
            elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "OBS":
                break
    if macro is None or size is None:
        raise LefError(f"{path}: no MACRO with a SIZE")
    if not pins:
        raise LefError(f"{path}: no PIN")
    return macro, size, pins


def edges(shape, size, tolerance=1e-4):
    layer, left, bottom, right, top = shape
    width, height = size
    touched = []
    if top >= height - tolerance:
        touched.append("north")
    if right >= width - tolerance:
        touched.append("east")
    if bottom <= tolerance:
        touched.append("south")
    if left <= tolerance:
        touched.append("west")
    return touched


def pin_order(path):
    macro, size, pins = read_abstract(path)
    rows = []
    for name, pin in pins.items():
        placed = False
        for shape in pin["shapes"]:
            touched = edges(shape, size)
            if len(touched) > 1 and pin["use"] not in ("POWER", "GROUND"):
                raise LefError(f"{path}: pin {name} has a shape on the {' and '.join(touched)} edges")
            if len(touched) == 1:
                layer, left, bottom, right, top = shape
                rows.append({"pin": name, "direction": pin["direction"], "use": pin["use"], "side": touched[0],
                             "layer": layer, "x_um": (left + right) / 2, "y_um": (bottom + top) / 2})
                placed = True
        # supply straps over the area, and any pin without a shape on the edge
        if not placed:
            layers = sorted({shape[0] for shape in pin["shapes"]})
            rows.append({"pin": name, "direction": pin["direction"], "use": pin["use"], "side": "area",
                         "layer": " ".join(layers), "x_um": "", "y_um": "", "index": ""})
    for side in SIDES:
        along = "x_um" if side in ("north", "south") else "y_um"
        ranked = sorted((row for row in rows if row["side"] == side), key=lambda row: (row[along], row["layer"], row["pin"]))
        for index, row in enumerate(ranked, 1):
            row["index"] = index
    order = {side: number for number, side in enumerate(SIDES + ("area",))}
    rows.sort(key=lambda row: (order[row["side"]], row["index"] if row["index"] != "" else 0, row["pin"]))
    for row in rows:
        for axis in ("x_um", "y_um"):
            if row[axis] != "":
                row[axis] = f"{row[axis]:.3f}"
    return macro, rows


def write_table(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="a block's pins from its abstract, in order along each side")
    parser.add_argument("lef")
    parser.add_argument("csv")
    args = parser.parse_args()
    try:
        macro, rows = pin_order(args.lef)
    except (LefError, ValueError, OSError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1
    write_table(rows, args.csv)
    print(f"pin_order: {macro}, {len(rows)} rows in {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
