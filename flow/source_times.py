#!/usr/bin/env python3
"""Tracked files whose content the build folder has seen take back the time they had then."""

import hashlib
import os
import subprocess
import sys


def tracked_files():
    try:
        listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return None
    return [name for name in listing.decode().split("\0") if name]


def read_record(path):
    record = {}
    if not os.path.exists(path):
        return record
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split(" ", 2)
            if len(fields) != 3 or len(fields[0]) != 40 or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: unreadable line")
            record[fields[2]] = (fields[0], int(fields[1]))
    return record


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: source_times.py RECORD")
    record_path = sys.argv[1]
    files = tracked_files()

    # Outside a git work tree every file keeps its own time
    if files is None:
        return
    record = read_record(record_path)

    updated = {}
    for name in files:
        if os.path.islink(name) or not os.path.isfile(name):
            continue
        with open(name, "rb") as handle:
            digest = hashlib.sha1(handle.read()).hexdigest()
        status = os.stat(name)
        seen = record.get(name)
        if seen is not None and seen[0] == digest:
            if status.st_mtime_ns != seen[1]:
                os.utime(name, ns=(status.st_atime_ns, seen[1]))
            updated[name] = seen
        else:
            updated[name] = (digest, status.st_mtime_ns)

    # Makes that run side by side write the same record, each by a rename
    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    temporary = f"{record_path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        for name in sorted(updated):
            digest, mtime = updated[name]
            handle.write(f"{digest} {mtime} {name}\n")
    os.replace(temporary, record_path)


if __name__ == "__main__":
    main()
