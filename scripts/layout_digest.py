#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_digest.py             Content digests of the routed layouts
# ----------------------------------------------------------------------
# Writes, or compares with a table, the SHA-256 of each routed layout's
# DEF, netlist and SPEF, and of its GDS with the creation and change
# dates of the library and of every structure set to zero, which are
# the only fields that differ between two streams of one layout. Any
# other record that differs changes the digest.
#
#   layout_digest.py write OUT NAME=RESULTS_DIR...
#   layout_digest.py compare TABLE MEASURED
# where MEASURED is a table that write made of the layouts at hand.
import csv
import hashlib
import os
import struct
import sys

KINDS = ("def", "v", "spef", "gds")
DATED = {0x0102, 0x0502}   # BGNLIB and BGNSTR: twelve 2-byte date fields


def gds_digest(path):
    data = bytearray(open(path, "rb").read())
    at = 0
    records = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header")
        length, kind = struct.unpack_from(">HH", data, at)
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {at}")
        if kind in DATED:
            if length != 28:
                raise ValueError(f"{path}: date record of {length - 4} bytes at byte {at}")
            data[at + 4:at + 28] = bytes(24)
        records += 1
        at += length
        if kind == 0x0400:   # ENDLIB
            break
    if records < 2:
        raise ValueError(f"{path}: no stream records")
    return hashlib.sha256(bytes(data[:at])).hexdigest()


def file_digest(path, kind):
    if kind == "gds":
        return gds_digest(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def digests(items):
    if not items:
        raise ValueError("no layout named")
    rows = []
    for item in items:
        name, _, results = item.partition("=")
        for kind in KINDS:
            path = os.path.join(results, f"6_final.{kind}")
            rows.append((name, kind, file_digest(path, kind)))
    return rows


def read_table(path):
    with open(path) as source:
        rows = csv.DictReader(line for line in source if not line.startswith("#"))
        return {(row["layout"], row["kind"]): row["sha256"] for row in rows}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("write", "compare"):
        sys.exit("usage: layout_digest.py write OUT NAME=RESULTS_DIR... | compare TABLE MEASURED")
    action, table = sys.argv[1:3]
    if action == "write":
        try:
            rows = digests(sys.argv[3:])
        except (OSError, ValueError) as error:
            print(f"FAIL layout digest: {error}")
            return 1
        with open(table, "w", newline="") as out:
            out.write("# SHA-256 of each routed layout's files, the GDS with its dates set to zero,\n")
            out.write("# written by scripts/layout_digest.py.\n")
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["layout", "kind", "sha256"])
            writer.writerows(rows)
        print(f"layout digest: wrote {table}, {len(rows)} files")
        return 0
    try:
        reference = read_table(table)
        measured = read_table(sys.argv[3])
    except (OSError, KeyError) as error:
        print(f"FAIL layout digest: unreadable table: {error}")
        return 1
    if not measured:
        print(f"FAIL layout digest: no layout in {sys.argv[3]}")
        return 1
    differ = 0
    for (name, kind), digest in sorted(measured.items()):
        want = reference.get((name, kind))
        if want is None:
            print(f"FAIL {name} {kind}: not in {table}")
            differ += 1
        elif want != digest:
            print(f"FAIL {name} {kind}: {digest[:16]} differs from {want[:16]}")
            differ += 1
        else:
            print(f"same {name} {kind}: {digest[:16]}")
    if differ:
        print(f"FAIL layout digest: {differ} of {len(measured)} files differ from {table}")
        return 1
    print(f"PASS layout digest: {len(measured)} of {len(measured)} files as in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
