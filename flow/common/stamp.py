#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# stamp.py: content-hash stamp of a stage's inputs
# --------------------------------------------------------------------------------------------------

# Usage: stamp.py STAMP [--text WORDS] FILE...
# The stamp file holds the SHA-256 of the named files' contents and of the given text (settings).
# It is rewritten only when that hash changes, so make, which compares dates, redoes a stage
# after a change of content and never after a mere checkout or touch.

import hashlib
import os
import sys

stamp = sys.argv[1]
arguments = sys.argv[2:]

digest = hashlib.sha256()
files = []
while arguments:
    word = arguments.pop(0)
    if word == "--text":
        digest.update(arguments.pop(0).encode())
    else:
        files.append(word)

for path in sorted(set(files)):
    if not os.path.isfile(path):
        sys.exit(f"stamp.py: missing input {path}")
    digest.update(path.encode())
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)

new = digest.hexdigest() + "\n"
old = None
if os.path.isfile(stamp):
    with open(stamp) as handle:
        old = handle.read()

if new != old:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(new)
    os.replace(stamp + ".tmp", stamp)
    print(f"stamp: {stamp} changed")
