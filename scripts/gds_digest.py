#!/usr/bin/env python3
"""sha256 of a GDS stream with the dates of its library and structures left out.

The layout flow writes the time of writing into every BGNLIB and BGNSTR record,
so two builds of the same layout differ in those bytes alone. This digest reads
the stream record by record, zeroes those dates and hashes the rest, so equal
digests mean equal layouts. With two files it says whether they are equal
(exit 0) or not (exit 1); a file that is no GDS stream is an error (exit 2).
"""

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


class NotGds(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    records = 0
    with open(path, 'rb') as handle:
        while True:
            head = handle.read(4)
            if not head:
                raise NotGds(f'{path}: ends without ENDLIB after {records} records')
            if len(head) < 4:
                raise NotGds(f'{path}: cut record header after {records} records')
            length, kind = struct.unpack('>HB', head[:3])
            if length < 4:
                raise NotGds(f'{path}: record {records} has length {length}')
            if records == 0 and kind != 0x00:
                raise NotGds(f'{path}: does not start with a HEADER record')
            body = handle.read(length - 4)
            if len(body) != length - 4:
                raise NotGds(f'{path}: cut record {records}')
            if kind in (BGNLIB, BGNSTR):
                body = bytes(len(body))
            hasher.update(head)
            hasher.update(body)
            records += 1
            if kind == ENDLIB:
                return hasher.hexdigest(), records


def main():
    if len(sys.argv) not in (2, 3):
        print('usage: gds_digest.py GDS [OTHER_GDS]')
        return 2
    try:
        found = [(path, *digest(path)) for path in sys.argv[1:]]
    except (OSError, NotGds) as error:
        print(f'gds digest: {error}')
        return 2
    for path, value, records in found:
        print(f'{value}  {path}  ({records} records, dates left out)')
    if len(found) == 2:
        equal = found[0][1] == found[1][1]
        print(f'gds digest: {"equal" if equal else "DIFFERENT"} apart from dates')
        return 0 if equal else 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
