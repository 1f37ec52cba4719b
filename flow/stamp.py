# Content stamp of a stage's inputs

import hashlib
import os
import sys

stamp_path = sys.argv[1]
digest = hashlib.sha256()
for argument in sys.argv[2:]:
    digest.update(argument.encode() + b"\0")
    if os.path.isfile(argument):
        with open(argument, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
stamp = digest.hexdigest() + "\n"

# Rewrite only on a change, so that make sees the old date otherwise
old_stamp = None
if os.path.exists(stamp_path):
    with open(stamp_path) as handle:
        old_stamp = handle.read()
if stamp != old_stamp:
    with open(stamp_path, "w") as handle:
        handle.write(stamp)
    print(f"stamp: inputs of {stamp_path} changed")
