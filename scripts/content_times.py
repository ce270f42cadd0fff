#!/usr/bin/env python3
import hashlib
import json
import os
import subprocess
import sys

record_path = sys.argv[1]
try:
    files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.decode().split("\0")
except (OSError, subprocess.CalledProcessError):
    sys.exit("content times: no file list from git")

try:
    with open(record_path) as record_file:
        record = json.load(record_file)
except (OSError, ValueError):
    record = {}

# A file keeps the date recorded with its content for as long as the
# content stays, so make redoes a stage only when an input really changed.
changed = False
for name in filter(None, files):
    if not os.path.isfile(name) or os.path.islink(name):
        continue
    with open(name, "rb") as source:
        digest = hashlib.sha1(source.read()).hexdigest()
    seen = record.get(name)
    if seen and seen[0] == digest:
        if os.stat(name).st_mtime_ns != seen[1]:
            os.utime(name, ns=(seen[1], seen[1]))
        continue
    record[name] = [digest, os.stat(name).st_mtime_ns]
    changed = True

if changed:
    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    staged = f"{record_path}.{os.getpid()}.new"
    with open(staged, "w") as record_file:
        json.dump(record, record_file)
    os.replace(staged, record_path)
