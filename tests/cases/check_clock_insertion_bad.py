"""Damaged tile view: the latest clock path 100 ps longer."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

pattern = re.compile(r'(timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(")([0-9.eE+-]+)')
text, count = pattern.subn(lambda match: match.group(1) + f"{float(match.group(2)) + 100.0:.5f}", text)
if count != 1:
    sys.exit(f"check-clock-insertion-bad: {count} max_clock_tree_path values found in {source}, not 1")

with open(target, "w") as stream:
    stream.write(text)
print(f"check-clock-insertion-bad: latest clock path 100 ps longer in {target}")
