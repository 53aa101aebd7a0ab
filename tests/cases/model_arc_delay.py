#!/usr/bin/env python3
"""A timing model whose late clock-to-output arc of one port is 10 ps slower, which the model check must reject."""

import argparse
import re
import sys
from pathlib import Path

# expect: check_model: FAIL typical mir_valid setup slack

PORT = "mir_valid"
EXTRA_PS = 10.0


def slower(table):
    numbers = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda value: f"{float(value.group(0)) + EXTRA_PS:g}", table.group(2))
    return table.group(1) + numbers


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lib", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = Path(args.lib).read_text()
pin = re.search(rf'pin\("{re.escape(PORT)}"\) \{{', text)
if not pin:
    sys.exit(f"model_arc_delay: no pin {PORT} in {args.lib}")

# the late arc is the timing group without an sdf_cond
position = pin.end()
while True:
    group = text.find("timing() {", position)
    if group < 0:
        sys.exit(f"model_arc_delay: {PORT} has no timing group without an sdf_cond")
    end = text.find("\n      }\n", group)
    if "sdf_cond" not in text[group:end]:
        break
    position = end

arc, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)", slower, text[group:end])
if count != 2:
    sys.exit(f"model_arc_delay: {count} delay tables in the late arc of {PORT}, expected 2")
Path(args.output).write_text(text[:group] + arc + text[end:])
print(f"model_arc_delay: the late clock-to-output arc of {PORT} is {EXTRA_PS:g} ps slower in {args.output}")
