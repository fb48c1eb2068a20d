import argparse
import re
import sys

# A pin may stand this far inside its edge, where the router keeps metal a spacing away from the outline.
INSET_UM = 0.25

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"FAIL pin table: {message}")
    sys.exit(1)


# DEF READING
# Only the header and the PINS section are read, so the file is left at END PINS.
def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    design = None
    units = None
    die = None
    declared = None
    text = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and design is None:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "PINS" and declared is None:
                declared = int(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
            elif declared is not None:
                text.append(line)
        else:
            fail(f"{path} has no END PINS")
    if units is None or die is None or declared is None:
        fail(f"{path} lacks UNITS, DIEAREA or a PINS section")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return design, units, die, declared, " ".join(text)


def parse_pins(text):
    pins = []
    for entry in text.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"unexpected text in the PINS section: {' '.join(words[:6])}")
        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "DIRECTION":
                    pin["direction"] = words[index + 2]
                elif key == "USE":
                    pin["use"] = words[index + 2]
                elif key == "PORT" or port is None and key in ("LAYER", "FIXED", "PLACED", "COVER"):
                    port = {"boxes": [], "at": None}
                    pin["ports"].append(port)
                if key == "LAYER":
                    opening = words.index("(", index)
                    corners = words[opening:opening + 8]
                    if len(corners) < 8 or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
                        fail(f"{pin['name']} has a LAYER shape that is not a rectangle")
                    numbers = [int(value) for value in corners[1:3] + corners[5:7]]
                    port["boxes"].append((words[index + 2], numbers))
                elif key in ("FIXED", "PLACED", "COVER"):
                    x, y = int(words[index + 3]), int(words[index + 4])
                    port["at"] = (x, y, words[index + 6])
                elif key == "POLYGON":
                    fail(f"{pin['name']} has a polygon, which this table does not read")
            index += 1
        pins.append(pin)
    return pins


# OUTLINE
# Edges are walked clockwise from the lowest left corner. Edges on the bounding box are named by their side;
# the others bound the notch.
def outline_edges(die):
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    if area > 0:
        die = list(reversed(die))
    start = die.index(min(die))
    die = die[start:] + die[:start]
    low_x = min(x for x, _ in die)
    high_x = max(x for x, _ in die)
    low_y = min(y for _, y in die)
    high_y = max(y for _, y in die)
    edges = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 == x1:
            name = "left" if x0 == low_x else "right" if x0 == high_x else "notch upright"
        elif y0 == y1:
            name = "bottom" if y0 == low_y else "top" if y0 == high_y else "notch top"
        else:
            fail("the outline has an edge that is not upright or level")
        edges.append({"name": name, "start": (x0, y0), "end": (x1, y1)})
    names = [edge["name"] for edge in edges]
    for name in set(names):
        if names.count(name) > 1:
            fail(f"the outline has {names.count(name)} edges named {name}; only one notch is expected")
    return edges


def inside(point, die):
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


# The edge whose line the box touches from inside, within the inset, and whose span holds the box.
def edge_of(box, edges, die, inset):
    x0, y0, x1, y1 = box
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not inside(centre, die):
        return None, None
    for order, edge in enumerate(edges):
        (ax, ay), (bx, by) = edge["start"], edge["end"]
        if ax == bx:
            low, high = min(ay, by), max(ay, by)
            gap = min(abs(x0 - ax), abs(x1 - ax))
            if gap <= inset and low <= y0 and y1 <= high:
                return order, gap
        else:
            low, high = min(ax, bx), max(ax, bx)
            gap = min(abs(y0 - ay), abs(y1 - ay))
            if gap <= inset and low <= x0 and x1 <= high:
                return order, gap
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--source", default="", help="the run the DEF comes from, as it should read in the table")
    arguments = parser.parse_args()

    design, units, die, declared, text = read_def(arguments.def_file)
    pins = parse_pins(text)
    if len(pins) != declared:
        fail(f"the PINS section declares {declared} pins and holds {len(pins)}")
    edges = outline_edges(die)
    inset = round(INSET_UM * units)

    # PLACE EACH PORT
    rows = []
    faults = []
    for pin in pins:
        if not pin["ports"]:
            faults.append(f"{pin['name']} has no shape")
        for port in pin["ports"]:
            if port["at"] is None or not port["boxes"]:
                faults.append(f"{pin['name']} is not placed")
                continue
            x, y, orientation = port["at"]
            if orientation not in ORIENTATIONS:
                faults.append(f"{pin['name']} has the orientation {orientation}")
                continue
            for layer, (ax, ay, bx, by) in port["boxes"]:
                corners = [ORIENTATIONS[orientation](cx, cy) for cx, cy in ((ax, ay), (bx, by))]
                box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                       x + max(c[0] for c in corners), y + max(c[1] for c in corners))
                order, gap = edge_of(box, edges, die, inset)
                if order is None:
                    faults.append(f"{pin['name']} on {layer} at ({box[0] / units:.3f}, {box[1] / units:.3f}) "
                                  f"lies on no edge of the outline")
                    continue
                rows.append({"pin": pin, "layer": layer, "box": box, "edge": order, "gap": gap})
    if faults:
        for fault in faults[:10]:
            print(f"FAIL pin table: {fault}")
        print(f"FAIL pin table: {len(faults)} pins or shapes misplaced")
        sys.exit(1)

    # PIN ORDER
    # Along each edge in the direction of the clockwise walk.
    def along(row):
        edge = edges[row["edge"]]
        (ax, ay), (bx, by) = edge["start"], edge["end"]
        x0, y0, x1, y1 = row["box"]
        if ax == bx:
            return (y0 + y1) / 2 * (1 if by > ay else -1)
        return (x0 + x1) / 2 * (1 if bx > ax else -1)

    rows.sort(key=lambda row: (row["edge"], along(row)))

    def um(value):
        return f"{value / units:.3f}"

    table = []
    for row in rows:
        edge = edges[row["edge"]]
        x0, y0, x1, y1 = row["box"]
        upright = edge["start"][0] == edge["end"][0]
        width = y1 - y0 if upright else x1 - x0
        depth = x1 - x0 if upright else y1 - y0
        direction = row["pin"]["direction"].lower()
        if row["pin"]["use"] in ("POWER", "GROUND"):
            direction = row["pin"]["use"].lower()
        table.append([row["pin"]["name"], direction, edge["name"], row["layer"],
                      um((x0 + x1) / 2), um((y0 + y1) / 2), um(width), um(depth), um(row["gap"])])

    # SUMMARY BY EDGE
    summary = []
    notes = []
    for order, edge in enumerate(edges):
        on_edge = [row for row in rows if row["edge"] == order]
        if not on_edge:
            continue
        layers = sorted({row["layer"] for row in on_edge})
        gaps = sorted({row["gap"] for row in on_edge})
        (ax, ay), (bx, by) = edge["start"], edge["end"]
        if ax == bx:
            line = f"x = {um(ax)}, y = {um(min(ay, by))} to {um(max(ay, by))}"
        else:
            line = f"y = {um(ay)}, x = {um(min(ax, bx))} to {um(max(ax, bx))}"
        signals = sum(1 for row in on_edge if row["pin"]["use"] not in ("POWER", "GROUND"))
        summary.append([edge["name"], line, str(signals), str(len(on_edge) - signals), ", ".join(layers),
                        ", ".join(um(gap) for gap in gaps)])

    # INSET NOTE
    for order, edge in enumerate(edges):
        inset_rows = [row for row in rows if row["edge"] == order and row["gap"] > 0]
        if not inset_rows:
            continue
        (ax, ay), (bx, by) = edge["start"], edge["end"]
        axis, line, low, high = ("x", ax, 0, 2) if ax == bx else ("y", ay, 1, 3)
        sides = sorted({row["box"][low] if row["box"][low] > line else row["box"][high] for row in inset_rows})
        gaps = sorted({row["gap"] for row in inset_rows})
        notes.append(f"The {len(inset_rows)} pins on the {edge['name']} edge stand "
                     f"{' or '.join(um(gap) for gap in gaps)} um inside it, with their outer side at {axis} = "
                     f"{', '.join(um(side) for side in sides)} um against the edge at {axis} = {um(line)} um.")

    # WRITE
    def simple_table(header, body):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        for cells in body:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
        lines.append(rule)
        return "\n".join(lines)

    source = f" of {arguments.source}" if arguments.source else ""
    lines = [
        "Pin order",
        "=========",
        "",
        f"Generated by ``checks/pin_table.py`` from the DEF{source}; do not edit by hand.",
        "",
        f"The table lists every pin of ``{design}`` in the order met when walking the outline clockwise from its",
        "lowest left corner. Positions are the centres of the pin shapes in um from the lower left corner of the",
        "outline. The width runs along the edge, the depth into the block, and the inset is the gap between the",
        "pin's outer side and the edge.",
        "",
    ]
    lines += notes + [""] if notes else []
    lines += [
        "Edges",
        "-----",
        "",
        simple_table(["Edge", "Line (um)", "Signals", "Supply", "Layers", "Inset (um)"], summary),
        "",
        "Pins",
        "----",
        "",
        simple_table(["Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)", "Width (um)", "Depth (um)",
                      "Inset (um)"], table),
        "",
    ]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"pin table: {len(pins)} pins, {len(rows)} shapes on {len(summary)} edges written to {arguments.output}")


main()
