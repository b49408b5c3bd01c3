#!/usr/bin/env python3
# Digests of hand-off views that leave out the date stamps of GDS and SPEF

import argparse
import hashlib
import os
import struct
import sys

DATED_RECORDS = (0x01, 0x05)


def gds_digest(path):
    sha = hashlib.sha256()
    data = open(path, "rb").read()
    position = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            sys.exit("view_digest: bad GDS record at byte %d of %s" % (position, path))
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        position += length
    return sha.hexdigest()


def spef_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                sha.update(line)
    return sha.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read(path):
    rows = {}
    with open(path) as handle:
        if handle.readline().split() != ["file", "undated_sha256"]:
            sys.exit("view_digest: %s has no digest header" % path)
        for line in handle:
            name, value = line.split()
            rows[name] = value
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("folder", help="a level's hand-off folder")
parser.add_argument("--out", help="write the digests here")
parser.add_argument("--against", help="digests of an earlier release to compare with")
args = parser.parse_args()

names = sorted(name for name in os.listdir(args.folder) if name.endswith((".gds", ".spef", ".v", ".lef", ".pins", ".lib", ".sdc")))
if not names:
    sys.exit("view_digest: no views in %s" % args.folder)
rows = {name: digest(os.path.join(args.folder, name)) for name in names}
if args.out:
    with open(args.out, "w") as handle:
        handle.write("file\tundated_sha256\n")
        for name in names:
            handle.write("%s\t%s\n" % (name, rows[name]))
    print("wrote %s" % args.out)
if args.against:
    before = read(args.against)
    print("views of %s against %s, without date stamps" % (args.folder, args.against))
    for name in sorted(set(before) | set(rows)):
        state = "gone" if name not in rows else "new" if name not in before else \
            "same" if before[name] == rows[name] else "changed"
        print("  %-28s %s" % (name, state))
