#!/usr/bin/env python3
# ==============================================================================
# design_files.py    RTL file list of a design description
# ==============================================================================

import json
import sys

design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
