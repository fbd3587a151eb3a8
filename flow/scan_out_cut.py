#!/usr/bin/env python3
"""Copy a netlist with the scan_out port turned into a wire, for comparison with an RTL whose scan_out is tied off."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;", text)
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
open(target, "w").write(head + ");" + rest)
print(f"flow: {target} written without the scan_out port")
