# Content stamp of a stage's inputs

import hashlib
import os
import sys

# Scripts are stamped without their comment and blank lines, so that a change
# to a comment redoes no stage
SCRIPT_SUFFIXES = (".tcl", ".py", ".sh", ".sdc")


def script_lines(handle):
    for line in handle:
        text = line.strip()
        if text and not text.startswith(b"#"):
            yield text + b"\n"


stamp_path = sys.argv[1]
digest = hashlib.sha256()
for argument in sys.argv[2:]:
    digest.update(argument.encode() + b"\0")
    if not os.path.isfile(argument):
        continue
    with open(argument, "rb") as handle:
        if argument.endswith(SCRIPT_SUFFIXES):
            for line in script_lines(handle):
                digest.update(line)
        else:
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
