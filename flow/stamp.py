#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamp of a stage's inputs
# ============================================================================
import hashlib
import pathlib
import sys

# The stamp file is rewritten only when the contents change, so make reruns
# a stage for new inputs and not for newer dates.
stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()
for item in sys.argv[2:]:
    path = pathlib.Path(item)
    digest.update(item.encode())
    if path.is_file():
        digest.update(path.read_bytes())
value = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != value:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
