"""Digests of a released layout: the DEF as written, and the GDS with the build time left out.

KLayout stamps the time of the merge into the library header (BGNLIB) and into every structure
header (BGNSTR). Those two records keep their length here and have their twelve date words
zeroed before the digest is taken; every other record is taken as written.
"""
import argparse
import hashlib
import pathlib
import struct
import sys

TIMED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def def_digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def gds_digest(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    position = 0
    stamps = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"layout digest: {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"layout digest: {path} has a bad record at byte {position}")
        record = data[position:position + length]
        if kind in TIMED_RECORDS:
            if length != 28:
                sys.exit(f"layout digest: {path} has a date record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
            stamps += 1
        digest.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    if stamps == 0:
        sys.exit(f"layout digest: {path} has no library header")
    return digest.hexdigest()


def digests(def_path, gds_path):
    return {"final.def": def_digest(def_path), "final.gds": gds_digest(gds_path)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("record", type=pathlib.Path)
    parser.add_argument("def_path", type=pathlib.Path)
    parser.add_argument("gds_path", type=pathlib.Path)
    args = parser.parse_args()
    found = digests(args.def_path, args.gds_path)
    if args.action == "write":
        args.record.write_text("".join(f"{value}  {name}\n" for name, value in found.items()))
        return
    recorded = {}
    for line in args.record.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            value, name = line.split()
            recorded[name] = value
    if set(recorded) != set(found):
        sys.exit(f"layout digest: {args.record} names {sorted(recorded)}, not {sorted(found)}")
    failed = False
    for name, value in found.items():
        verdict = "equal" if value == recorded[name] else "DIFFERS"
        failed |= value != recorded[name]
        print(f"Release layout: {name} {verdict} (built {value[:16]}, recorded {recorded[name][:16]})")
    if failed:
        sys.exit(1)
    print("Release layout: equal to the recorded release")


if __name__ == "__main__":
    main()
