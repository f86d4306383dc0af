#!/usr/bin/env python3
# Gives every tracked file whose content is unchanged since the last build the date it had
# then, so that make redoes a stage only when the content of its inputs changed. A fresh
# checkout has new dates on every file; without this, each new checkout would rebuild every
# stage under the kept build folder.
import hashlib
import json
import os
import subprocess
import sys

record_path = os.path.join("build", "content_dates.json")
if not os.path.isdir("build"):
    sys.exit(0)

try:
    with open(record_path) as handle:
        record = json.load(handle)
except (OSError, ValueError):
    record = {}

files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.decode().split("\0")
for path in filter(None, files):
    if not os.path.isfile(path) or os.path.islink(path):
        continue
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    seen = record.get(path)
    if seen and seen[0] == digest:
        os.utime(path, ns=(seen[1], seen[1]))
    else:
        record[path] = [digest, os.stat(path).st_mtime_ns]

with open(record_path + ".new", "w") as handle:
    json.dump(record, handle)
os.replace(record_path + ".new", record_path)
