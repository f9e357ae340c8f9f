#!/usr/bin/env python3
# =============================================================================
# lane_ports.py    Lane module with its ports alone
# =============================================================================

# lane_ports.py RTL OUT
# The top's early constraint checks run before the lane has views, with the
# lane as a black box that keeps the ports of its RTL.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header = re.search(r"^module\s+roi_lane\b.*?^\);\s*$", text, re.M | re.S)
if not header:
    sys.exit(f"lane_ports.py: no roi_lane port list in {source}")

with open(target, "w") as out:
    out.write(f"// written by flow/roi_top/lane_ports.py from {source}\n\n")
    out.write(header.group(0) + "\n\nendmodule\n")
