"""MD5 sum of a GDS file with the date stamps of its library and cell headers set to zero.

The GDS writer stamps BGNLIB and BGNSTR with the time of the build, so two builds of the same layout
differ there alone. Every other byte counts, in file order.
"""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def checksum(path):
    digest = hashlib.md5()
    stamps = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset} does not fit")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{path}: header record at byte {offset} has {length - 4} bytes, not {DATE_BYTES}")
            record[4:] = bytes(DATE_BYTES)
            stamps += 1
        digest.update(record)
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if stamps == 0:
        raise ValueError(f"{path}: no library or cell header")
    return digest.hexdigest(), stamps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    status = 0
    for path in arguments.gds:
        try:
            value, stamps = checksum(path)
        except (OSError, ValueError) as error:
            print(f"gds checksum: FAIL {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({stamps} date stamps left out)")
    return status


if __name__ == "__main__":
    sys.exit(main())
