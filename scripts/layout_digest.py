#!/usr/bin/env python3
"""SHA-256 of routed DEFs and GDS files, GDS with their library and structure
dates set to zero, held against a committed list or written as one."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_digests(path):
    """Digest of the file as it stands and with its dates zeroed."""
    raw = hashlib.sha256()
    zeroed = hashlib.sha256()
    dates = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) != 4:
                raise ValueError(f"{path}: truncated record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: truncated record")
            raw.update(header + body)
            if kind in (BGNLIB, BGNSTR):
                if len(body) != 24:
                    raise ValueError(f"{path}: date record of {len(body)} bytes")
                if any(body):
                    dates += 1
                body = bytes(24)
            zeroed.update(header + body)
            if kind == 0x0400:
                break
    return raw.hexdigest(), zeroed.hexdigest(), dates


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", action="append", nargs=3, metavar=("NAME", "DEF", "GDS"), required=True)
    parser.add_argument("--write", help="list to write from these files")
    parser.add_argument("--against", help="committed list that the files must equal")
    parser.add_argument("--source", default="", help="what made the files, for the written list")
    arguments = parser.parse_args()

    rows = {}
    failures = 0
    for name, def_path, gds_path in arguments.release:
        try:
            raw, zeroed, dates = gds_digests(gds_path)
            def_digest = file_digest(def_path)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        rows[name] = (def_digest, zeroed)
        if arguments.against and dates:
            print(f"FAIL {name}: {gds_path} carries {dates} dates, so it is not equal byte for byte")
            failures += 1
        print(f"{name} def {def_digest} gds {zeroed} gds_file {raw} dated_records {dates}")

    if arguments.write:
        with open(arguments.write, "w") as out:
            out.write(f"# routed DEF and GDS (dates zeroed) of each release, from {arguments.source}\n")
            out.write("# written by scripts/layout_digest.py --write\n")
            for name, (def_digest, gds_digest) in rows.items():
                out.write(f"{name} {def_digest} {gds_digest}\n")

    if arguments.against:
        committed = {}
        try:
            with open(arguments.against) as source:
                for line in source:
                    if not line.strip() or line.startswith("#"):
                        continue
                    fields = line.split()
                    if len(fields) != 3:
                        print(f"FAIL {arguments.against}: unread line {line.strip()!r}")
                        failures += 1
                        continue
                    committed[fields[0]] = (fields[1], fields[2])
        except OSError as error:
            print(f"FAIL {error}")
            return 1
        for name in rows:
            if name not in committed:
                print(f"FAIL {name}: not in {arguments.against}")
                failures += 1
                continue
            for kind, built, listed in zip(("def", "gds"), rows[name], committed[name]):
                if built != listed:
                    print(f"FAIL {name}: the rebuilt {kind} differs from {arguments.against}")
                    failures += 1
        if failures == 0:
            print(f"layout digests: {', '.join(rows)} equal {arguments.against}")
    if failures:
        print(f"layout digests: {failures} failures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
