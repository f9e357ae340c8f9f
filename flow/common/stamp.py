#!/usr/bin/env python3
# ==============================================================================
# stamp.py    Content stamp of a stage's inputs
# ==============================================================================

# stamp.py STAMP FILE... [-- WORD...]
# The stamp is rewritten only when the hash of the files' contents and the
# words changes, so that make redoes a stage for new content, not new dates.

import hashlib
import sys
from pathlib import Path

stamp = Path(sys.argv[1])
arguments = sys.argv[2:]
words = []
if "--" in arguments:
    words = arguments[arguments.index("--") + 1:]
    arguments = arguments[:arguments.index("--")]

digest = hashlib.sha256()
for name in arguments:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"stamp.py: {name} missing")
    digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
for word in words:
    digest.update(word.encode() + b"\0")

value = digest.hexdigest() + "\n"
if not stamp.is_file() or stamp.read_text() != value:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp} renewed")
