#!/usr/bin/env python3
"""Copies the hand-off files of every level into one folder and writes its
manifest (file, size, sha256, level, run, commit, source). Copies nothing
and fails if any file is missing."""

import argparse
import hashlib
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN")
    parser.add_argument("files", nargs="+", help="LEVEL:SOURCE:NAME")
    arguments = parser.parse_args()

    runs = dict(item.split("=", 1) for item in arguments.run)
    unnamed = sorted(level for level, run in runs.items() if not run)
    if unnamed:
        print(f"handoff: no run named for {', '.join(unnamed)} (runs/runs.csv has no final row)")
        sys.exit(1)
    entries = [item.split(":", 2) for item in arguments.files]
    missing = [source for _, source, _ in entries if not os.path.isfile(source)]
    if missing:
        for source in missing:
            print(f"handoff: missing {source}")
        sys.exit(1)
    names = [name for _, _, name in entries]
    if len(set(names)) != len(names):
        print("handoff: two files under one name")
        sys.exit(1)

    os.makedirs(arguments.folder, exist_ok=True)
    rows = []
    for level, source, name in entries:
        target = os.path.join(arguments.folder, name)
        shutil.copyfile(source, target)
        rows.append((name, str(os.path.getsize(target)), sha256(target), level, runs.get(level, "unnamed"),
                     arguments.commit, source))
    with open(os.path.join(arguments.folder, "MANIFEST.tsv"), "w") as handle:
        handle.write("file\tbytes\tsha256\tlevel\trun\tcommit\tsource\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"handoff: {len(rows)} files in {arguments.folder}")


if __name__ == "__main__":
    main()
