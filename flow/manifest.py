#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import os
import sys

NAME = "manifest.tsv"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=f"Writes {NAME} into each hand-off folder: every file with its size "
                                     "in bytes and its SHA-256.")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    for folder in args.folders:
        names = sorted(name for name in os.listdir(folder) if name != NAME)
        if not names:
            sys.exit(f"{folder} is empty")
        rows = []
        for name in names:
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                sys.exit(f"{path} is not a file")
            rows.append((name, os.path.getsize(path), digest(path)))
        with open(os.path.join(folder, NAME), "w") as stream:
            stream.write("file\tbytes\tsha256\n")
            for row in rows:
                stream.write("%s\t%d\t%s\n" % row)
        print(f"wrote {os.path.join(folder, NAME)}: {len(rows)} files, {sum(row[1] for row in rows)} bytes")


if __name__ == "__main__":
    main()
