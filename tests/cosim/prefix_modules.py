#!/usr/bin/env python3
# Prefixed copy of an RTL folder

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("target", type=pathlib.Path)
parser.add_argument("--prefix", default="r13_")
parser.add_argument("--keep", nargs="*", default=["nadir_pkg"])
arguments = parser.parse_args()

# Collect the module names of the folder
files = sorted(arguments.source.glob("*.sv"))
if not files:
    sys.exit(f"prefix_modules: no .sv files in {arguments.source}")
names = []
for path in files:
    names += re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M)
names = [name for name in names if name not in arguments.keep]
print(f"prefix_modules: {len(names)} modules in {len(files)} files of {arguments.source}")

# Rename each declaration and each instance
# An instance is the module name at the start of a line, followed by a
# parameter list or by an instance name and its port list.
arguments.target.mkdir(parents=True, exist_ok=True)
renamed = {name: 0 for name in names}
for path in files:
    text = path.read_text()
    for name in names:
        text, count = re.subn(rf"^(\s*)module\s+{name}\b", rf"\1module {arguments.prefix}{name}", text,
                              flags=re.M)
        renamed[name] += count
        text = re.sub(rf"^(\s*){name}(\s*(#|\w+\s*\())", rf"\1{arguments.prefix}{name}\2", text, flags=re.M)
    (arguments.target / path.name).write_text(text)

# Stop on a module declared twice or not at all
for name, count in renamed.items():
    if count != 1:
        sys.exit(f"prefix_modules: module {name} declared {count} times")
print(f"prefix_modules: wrote {arguments.target} with prefix {arguments.prefix}")
