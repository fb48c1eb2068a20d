import os
import re
import sys

# GROUPS
# The first group whose pattern matches the endpoint, else the startpoint, names the path. Port paths go first,
# since their budgets move with the grade.
GROUPS = [
    ("ports", "stream, ring and test ports", lambda end, start, macros: "/" not in end or "/" not in start),
    ("sram read", "macro read data into the wrapper's capture register",
     lambda end, start, macros: "/A_DOUT" in start or "/B_DOUT" in start),
    ("sram inputs", "address, data, mask and enables into a macro",
     lambda end, start, macros: re.search(r"u_macro/[AB]_", end) is not None),
    ("gate enables", "clock gates' enables, the SRAM gate copies' too",
     lambda end, start, macros: re.search(r"clock_gate|/GATE$", end) is not None),
    ("bank select and offset read", "bank select and offset word from the capture registers",
     lambda end, start, macros: re.search(r"u_sequencer\.table_data|u_offset_net\.|u_sram\.read_data", end + " " + start)
     is not None),
    ("motion unit", "motion detector", lambda end, start, macros: "u_motion." in end),
    ("update path", "offset update, line buffers",
     lambda end, start, macros: end.startswith("u_update_path.")),
    ("lanes and multiplies", "correction lanes", lambda end, start, macros: end.startswith("g_lane[")),
    ("other", "input stage, output stage, sequencer, crossing bridge, memory test", lambda end, start, macros: True),
]


def main():
    if len(sys.argv) < 3:
        print("FAIL rank paths: usage: rank_paths.py LIMIT_NS REPORT...")
        sys.exit(1)
    limit = float(sys.argv[1])
    # Names of the derivative carry the prefix of its instance of nuc.
    prefix = os.environ.get("INSTANCE_PREFIX", "")
    rows = {}
    for path in sys.argv[2:]:
        lines = open(path).read().splitlines()
        if not lines or not lines[0].startswith("# mode"):
            print(f"FAIL rank paths: {path} has no header")
            sys.exit(1)
        mode = lines[0].split()[2].rstrip(",")
        for line in lines[1:]:
            fields = line.split()
            if len(fields) not in (3, 4):
                print(f"FAIL rank paths: {path}: unparsed line: {line}")
                sys.exit(1)
            slack, end, start = float(fields[0]), fields[1], fields[2]
            if prefix:
                end = end[len(prefix):] if end.startswith(prefix) else end
                start = start[len(prefix):] if start.startswith(prefix) else start
            macros = fields[3] if len(fields) == 4 else ""
            for name, _, match in GROUPS:
                if match(end, start, macros):
                    break
            worst = rows.setdefault(name, {"worst": None, "count": 0, "failing": 0, "example": ""})
            if worst["worst"] is None or slack < worst["worst"]:
                worst["worst"] = slack
                worst["example"] = f"{mode}: {start} -> {end}"
            if slack < limit:
                worst["count"] += 1
            if slack < 0:
                worst["failing"] += 1

    print(f"{'group':<28} {'worst ns':>9} {'under ' + format(limit, 'g'):>9} {'failing':>8}  worst path")
    ranked = sorted(rows.items(), key=lambda item: item[1]["worst"])
    for name, row in ranked:
        print(f"{name:<28} {row['worst']:>9.3f} {row['count']:>9} {row['failing']:>8}  {row['example']}")
    for name, description, _ in GROUPS:
        if name not in rows:
            print(f"{name:<28} {'-':>9} {0:>9} {0:>8}  no endpoint in the reports")


main()
