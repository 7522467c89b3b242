#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_no_dates.py: clear the dates in a GDS file's headers
# -----------------------------------------------------------------------------
"""KLayout stamps the library and every structure with the time of writing,
so two streams of one database differ. The dates of BGNLIB and BGNSTR are
set to zero in place, as KLayout writes them with timestamps turned off."""

import argparse
import sys
from pathlib import Path

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES = 24


def clear_dates(data):
    """Return the changed bytes and the counts of libraries and structures."""
    data = bytearray(data)
    offset = 0
    libraries = 0
    structures = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut short at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or length % 2 or offset + length > len(data):
            raise ValueError(f"record of length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"date record of length {length} at byte {offset}")
            data[offset + 4:offset + 4 + DATES] = bytes(DATES)
            if kind == BGNLIB:
                libraries += 1
            else:
                structures += 1
        offset += length
        if kind == ENDLIB:
            # KLayout pads the stream with zeros after the library's end
            if any(data[offset:]):
                raise ValueError(f"data after ENDLIB at byte {offset}")
            break
    else:
        raise ValueError("no ENDLIB record")
    return bytes(data), libraries, structures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    args = parser.parse_args()
    try:
        data, libraries, structures = clear_dates(args.gds.read_bytes())
    except (OSError, ValueError) as error:
        print(f"gds_no_dates: FAIL {args.gds}: {error}")
        return 1
    if libraries != 1 or structures == 0:
        print(f"gds_no_dates: FAIL {args.gds}: {libraries} libraries and {structures} structures")
        return 1
    temporary = args.gds.with_name(args.gds.name + ".tmp")
    temporary.write_bytes(data)
    temporary.replace(args.gds)
    print(f"gds_no_dates: {args.gds}: dates cleared in 1 library and {structures} structures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
