#!/usr/bin/env python3
"""Sizes and SHA-256 sums of hand-off files"""

import hashlib
import os
import sys

if len(sys.argv) < 2:
    sys.exit("usage: view_sums.py FILE...")

failures = 0
for path in sys.argv[1:]:
    if not os.path.isfile(path):
        print("sums: FAIL no file %s" % path)
        failures += 1
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    print("%s  %12d  %s" % (digest.hexdigest(), os.path.getsize(path), os.path.basename(path)), flush=True)
sys.exit(1 if failures else 0)
