#!/usr/bin/env python3
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the time of writing, so they are hashed without it
DATED = (0x0102, 0x0502)


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit("gds_digest: %s: record header cut short at byte %d" % (path, position))
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit("gds_digest: %s: bad record length %d at byte %d" % (path, length, position))
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        position += length
        if kind == 0x0400:
            break
    else:
        sys.exit("gds_digest: %s: no ENDLIB record" % path)
    return sha.hexdigest()


for path in sys.argv[1:]:
    print("%s  %s" % (digest(path), path))
