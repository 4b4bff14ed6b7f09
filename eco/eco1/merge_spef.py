#!/usr/bin/env python3
# Extracted parasitics with estimates for the edited nets

import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


def units(text):
    found = {}
    for kind in ("C_UNIT", "R_UNIT"):
        match = re.search(r"^\*%s\s+(\S+)\s+(\S+)" % kind, text, re.M)
        found[kind] = float(match.group(1)) * UNITS[match.group(2).upper()]
    return found


def sections(text):
    for match in re.finditer(r"^\*D_NET\s+(\S+)\s", text, re.M):
        end = text.index("*END", match.start()) + len("*END")
        yield match.start(), end, match.group(1)


def rescale(section, cap_scale, res_scale):
    lines = section.split("\n")
    header = lines[0].split()
    header[2] = "%g" % (float(header[2]) * cap_scale)
    lines[0] = " ".join(header)
    scale = None
    for index, line in enumerate(lines[1:], 1):
        if line.startswith("*CAP"):
            scale = cap_scale
        elif line.startswith("*RES"):
            scale = res_scale
        elif line.startswith("*"):
            scale = None
        elif scale is not None and line.strip():
            fields = line.split()
            fields[-1] = "%g" % (float(fields[-1]) * scale)
            lines[index] = " ".join(fields)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: merge_spef.py EXTRACTED ESTIMATED NET_LIST OUTPUT")
    extracted_path, estimated_path, list_path, output_path = sys.argv[1:]
    with open(list_path) as handle:
        edited = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    with open(extracted_path) as handle:
        extracted = handle.read()
    with open(estimated_path) as handle:
        estimated = handle.read()

    # Resolve the name map of the extraction
    names = {}
    block = re.search(r"^\*NAME_MAP\n(.*?)^\*(?!\d)", extracted, re.M | re.S)
    if block:
        for line in block.group(1).splitlines():
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = plain(fields[1])

    # Drop the extracted sections of the edited nets
    pieces = []
    position = 0
    dropped = set()
    for start, end, name in sections(extracted):
        net = plain(names.get(name, name))
        if net in edited:
            pieces.append(extracted[position:start])
            position = end
            dropped.add(net)
    pieces.append(extracted[position:])

    # Add the estimated sections in the extraction's units
    target = units(extracted)
    source = units(estimated)
    cap_scale = source["C_UNIT"] / target["C_UNIT"]
    res_scale = source["R_UNIT"] / target["R_UNIT"]
    added = set()
    for start, end, name in sections(estimated):
        net = plain(name)
        if net in edited:
            pieces.append("\n" + rescale(estimated[start:end], cap_scale, res_scale) + "\n")
            added.add(net)

    missing = edited - added
    if missing:
        sys.exit("merge_spef: no estimate for %s" % ", ".join(sorted(missing)))
    with open(output_path, "w") as handle:
        handle.write("".join(pieces))
    print("merge_spef: %d extracted nets replaced, %d estimated nets added, written to %s"
          % (len(dropped), len(added), output_path))


if __name__ == "__main__":
    main()
