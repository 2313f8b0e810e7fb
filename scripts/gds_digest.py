#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structure headers set to zero."""
import hashlib
import struct
import sys

# The stream writer stamps every library and structure header with the time of writing, so two
# streams of the same layout differ only there.
DATED_RECORDS = {0x01, 0x05}    # BGNLIB, BGNSTR: twelve 2-byte date fields each
END_OF_LIBRARY = 0x04


def digest(path):
    data = open(path, "rb").read()
    summary = hashlib.sha256()
    at = 0
    ended = False
    while at < len(data):
        if len(data) - at < 4:
            sys.exit(f"gds_digest: {path}: cut short at byte {at}")
        length, record = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            sys.exit(f"gds_digest: {path}: bad record length {length} at byte {at}")
        body = data[at:at + length]
        if record in DATED_RECORDS:
            if length != 28:
                sys.exit(f"gds_digest: {path}: header of {length} bytes at byte {at}")
            body = body[:4] + bytes(24)
        summary.update(body)
        at += length
        if record == END_OF_LIBRARY:
            ended = True
            break
    if not ended:
        sys.exit(f"gds_digest: {path}: no end of library")
    return summary.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py GDS...")
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")
