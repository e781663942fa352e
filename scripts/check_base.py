#!/usr/bin/env python3
"""SHA-1 of each file of a rebuilt base against the digests that its release recorded."""

import argparse
import datetime
import hashlib
import os
import struct
import sys

# GDS records that carry a modification and an access time
TIMED_RECORDS = (0x01, 0x05)


def gds_with_time(path, stamp):
    """The GDS bytes with every library and structure time set to the recorded write time."""
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    field = struct.pack(">6h", stamp.year, stamp.month, stamp.day, stamp.hour, stamp.minute, stamp.second) * 2
    position = 0
    count = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path} ends inside a record header at byte {position}")
        length, record, _ = struct.unpack(">HBB", data[position:position + 4])
        if length < 4:
            if length == 0 and all(byte == 0 for byte in data[position:]):
                break
            raise ValueError(f"{path} has a record of length {length} at byte {position}")
        if record in TIMED_RECORDS:
            if length != 28:
                raise ValueError(f"{path} has a time record of length {length} at byte {position}")
            data[position + 4:position + 28] = field
            count += 1
        position += length
    if count == 0:
        raise ValueError(f"{path} has no library or structure record")
    return bytes(data), count


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) not in (2, 3) or len(fields[0]) != 40:
                raise ValueError(f"{path} line {number} is not understood: {line.strip()}")
            stamp = None
            if len(fields) == 3:
                stamp = datetime.datetime.fromisoformat(fields[2])
            entries.append((fields[0], fields[1], stamp))
    if not entries:
        raise ValueError(f"{path} lists no file")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="lines of SHA1 PATH [GDS_WRITE_TIME]")
    parser.add_argument("--root", required=True, help="folder that the listed paths start from")
    parser.add_argument("--file", action="append", default=[], metavar="PATH=FILE",
                        help="judge FILE in place of the listed PATH")
    args = parser.parse_args()

    try:
        entries = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    replaced = dict(item.split("=", 1) for item in args.file)
    unknown = set(replaced) - {entry[1] for entry in entries}
    if unknown:
        print(f"FAIL: {', '.join(sorted(unknown))} not in {args.list}")
        return 1

    failed = 0
    for expected, name, stamp in entries:
        path = replaced.get(name, os.path.join(args.root, name))
        try:
            if stamp is None:
                with open(path, "rb") as handle:
                    digest = hashlib.sha1(handle.read()).hexdigest()
                note = ""
            else:
                with open(path, "rb") as handle:
                    raw = hashlib.sha1(handle.read()).hexdigest()
                data, count = gds_with_time(path, stamp)
                digest = hashlib.sha1(data).hexdigest()
                note = f" with {count} time records set to {stamp.isoformat()} (as written: {raw})"
        except (OSError, ValueError) as error:
            print(f"FAIL: {name}: {error}")
            failed += 1
            continue
        verdict = "PASS" if digest == expected else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}: {name} {digest}{note}, recorded {expected}")
    if failed:
        print(f"FAIL: {failed} of {len(entries)} files differ from the recorded base")
        return 1
    print(f"PASS: {len(entries)} files equal the recorded base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
