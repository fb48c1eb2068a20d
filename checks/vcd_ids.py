"""Rename every VCD identifier code that starts with '#' to an unused code."""

import argparse
import itertools
import sys

CODE_CHARS = [chr(code) for code in range(33, 127)]
SCALAR_VALUES = set("01xzXZ")
VECTOR_VALUES = set("bBrR")


def fail(message):
    print(f"FAIL vcd ids: {message}")
    sys.exit(1)


def fresh_codes(used):
    for length in itertools.count(1):
        for chars in itertools.product(CODE_CHARS, repeat=length):
            code = "".join(chars)
            if code[0] != "#" and code not in used:
                yield code


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("output")
    args = parser.parse_args()

    # HEADER
    header = []
    used = set()
    with open(args.vcd) as dump:
        for line in dump:
            header.append(line)
            if line.lstrip().startswith("$var"):
                fields = line.split()
                if len(fields) < 6 or fields[-1] != "$end":
                    fail(f"unparsed declaration: {line.strip()}")
                used.add(fields[3])
            if "$enddefinitions" in line:
                break
        else:
            fail(f"{args.vcd} has no $enddefinitions")

        renames = dict(zip(sorted(code for code in used if code.startswith("#")), fresh_codes(used)))

        with open(args.output, "w") as out:
            for line in header:
                if renames and line.lstrip().startswith("$var"):
                    fields = line.split()
                    if fields[3] in renames:
                        fields[3] = renames[fields[3]]
                        line = " ".join(fields) + "\n"
                out.write(line)

            # VALUE CHANGES
            changes = 0
            for number, line in enumerate(dump, len(header) + 1):
                first = line[:1]
                if first in SCALAR_VALUES:
                    code = line[1:].strip()
                    if code in renames:
                        line = first + renames[code] + "\n"
                elif first in VECTOR_VALUES:
                    fields = line.split()
                    if len(fields) != 2:
                        fail(f"line {number}: unparsed value change: {line.strip()}")
                    if fields[1] in renames:
                        line = f"{fields[0]} {renames[fields[1]]}\n"
                elif first not in ("#", "$", "\n", " ", ""):
                    fail(f"line {number}: unparsed line: {line.strip()}")
                changes += first in SCALAR_VALUES or first in VECTOR_VALUES
                out.write(line)

    print(f"vcd ids: {len(renames)} of {len(used)} identifier codes renamed, {changes} value changes")


if __name__ == "__main__":
    main()
