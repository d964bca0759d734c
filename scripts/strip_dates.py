#!/usr/bin/env python3
"""Copies a GDS or SPEF with its build dates cleared, so that the same layout gives the same checksum."""
import argparse
import re
import struct
import sys
from pathlib import Path

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
DATE_LENGTH = 24
SPEF_DATE = re.compile(rb'^\*DATE\s+"[^"\r\n]*"', re.M)


class StreamError(Exception):
    pass


# GDS
def gds_records(data):
    """(offset, type, payload) of each record up to ENDLIB; the rest may only be zero padding."""
    records = []
    offset = 0
    while True:
        if offset + 4 > len(data):
            raise StreamError(f"stream ends at byte {offset} without ENDLIB")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2:
            raise StreamError(f"record at byte {offset} has length {length}")
        if offset + length > len(data):
            raise StreamError(f"record at byte {offset} runs past the end of the file")
        records.append((offset, kind, data[offset + 4:offset + length]))
        offset += length
        if kind == ENDLIB:
            break
    if any(data[offset:]):
        raise StreamError(f"data other than padding after ENDLIB at byte {offset}")
    return records


def strip_gds(data):
    out = bytearray(data)
    for offset, kind, payload in gds_records(data):
        if kind in DATED:
            if len(payload) != DATE_LENGTH:
                raise StreamError(f"{DATED[kind]} at byte {offset} holds {len(payload)} bytes, not {DATE_LENGTH}")
            out[offset + 4:offset + 4 + DATE_LENGTH] = bytes(DATE_LENGTH)
    return bytes(out)


def check_gds(before, after):
    """Fails unless the streams differ only in the dates of BGNLIB and BGNSTR."""
    old = gds_records(before)
    new = gds_records(after)
    if len(before) != len(after) or len(old) != len(new):
        raise StreamError("the copy has another length or number of records")
    end = old[-1][0] + 4 + len(old[-1][2])
    if before[end:] != after[end:]:
        raise StreamError("the padding after ENDLIB changed")
    for (offset, kind, payload), (_, new_kind, new_payload) in zip(old, new):
        if kind != new_kind or len(payload) != len(new_payload):
            raise StreamError(f"record at byte {offset} changed its type or length")
        if kind in DATED:
            if any(new_payload):
                raise StreamError(f"{DATED[kind]} at byte {offset} keeps a date")
        elif payload != new_payload:
            raise StreamError(f"record at byte {offset} changed")


# SPEF
def strip_spef(data):
    found = SPEF_DATE.findall(data)
    if len(found) != 1:
        raise StreamError(f"{len(found)} *DATE lines, expected one")
    return SPEF_DATE.sub(b'*DATE ""', data, count=1)


def check_spef(before, after):
    """Fails unless the files differ in the *DATE line alone."""
    old = before.splitlines(keepends=True)
    new = after.splitlines(keepends=True)
    if len(old) != len(new):
        raise StreamError("the copy has another number of lines")
    changed = [index for index, (line, other) in enumerate(zip(old, new)) if line != other]
    if len(changed) > 1 or changed and not new[changed[0]].startswith(b'*DATE ""'):
        raise StreamError(f"{len(changed)} lines differ, not only *DATE")


def strip(source, target):
    data = source.read_bytes()
    if source.suffix == ".gds":
        stripped = strip_gds(data)
        check_gds(data, stripped)
    elif source.suffix == ".spef":
        stripped = strip_spef(data)
        check_spef(data, stripped)
    else:
        raise StreamError("neither .gds nor .spef")
    target.write_bytes(stripped)
    return data != stripped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="a .gds or .spef file")
    parser.add_argument("target", type=Path)
    arguments = parser.parse_args()
    if arguments.source.resolve() == arguments.target.resolve():
        parser.error("the copy must be another file")
    try:
        changed = strip(arguments.source, arguments.target)
    except (StreamError, OSError) as error:
        arguments.target.unlink(missing_ok=True)
        print(f"strip_dates: FAIL, {arguments.source}: {error}", file=sys.stderr)
        return 1
    print(f"strip_dates: {arguments.target} written, {'dates cleared' if changed else 'no date to clear'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
