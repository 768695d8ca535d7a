#!/usr/bin/env python3
import argparse
import struct
import sys

RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
    0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x26: "ELFLAGS", 0x2A: "BOX",
    0x2B: "BOXTYPE", 0x2C: "PROPATTR", 0x2D: "PROPVALUE",
}
HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB, BGNSTR = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
DATE_RECORDS = (BGNLIB, BGNSTR)
DATE_BYTES = 24  # modification and access time, six 16-bit fields each


class RecordError(Exception):
    pass


def read_records(path):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")
    position = 0
    records = []
    while True:
        if position + 4 > len(data):
            raise RecordError(f"{path}: ends at byte {len(data)} without an ENDLIB record")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise RecordError(f"{path}: record of length {length} at byte {position} does not fit")
        records.append((position, kind, data[position + 4:position + length]))
        position += length
        if kind == ENDLIB:
            break
    if not records or records[0][1] != HEADER:
        raise RecordError(f"{path} does not start with a GDS header record")
    return records


def record_name(kind):
    return RECORD_NAMES.get(kind, f"0x{kind:02x}")


def show_dates(body):
    if len(body) != DATE_BYTES:
        return body.hex()
    fields = struct.unpack(">12h", body)
    return "%04d-%02d-%02d %02d:%02d:%02d, %04d-%02d-%02d %02d:%02d:%02d" % fields


def show_body(kind, body):
    if kind in DATE_RECORDS:
        return show_dates(body)
    if kind in (LIBNAME, 0x06, 0x12, 0x19):
        return body.rstrip(b"\0").decode("ascii", "replace")
    return body[:32].hex() + ("..." if len(body) > 32 else "")


def gds_real(raw):
    value = int.from_bytes(raw, "big")
    mantissa = (value & ((1 << 56) - 1)) / float(1 << 56)
    exponent = ((value >> 56) & 0x7F) - 64
    return (-1 if value >> 63 else 1) * mantissa * 16.0 ** exponent


def summary(records):
    structures = sum(1 for _, kind, _ in records if kind == BGNSTR)
    library = next((body for _, kind, body in records if kind == LIBNAME), b"")
    units = next((body for _, kind, body in records if kind == UNITS), b"")
    if len(units) != 16:
        return structures, show_body(LIBNAME, library), units.hex()
    return structures, show_body(LIBNAME, library), f"{gds_real(units[8:]):g} m per database unit"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare two GDS files record by record.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--ignore-dates", action="store_true",
                        help="do not count the date fields of BGNLIB and BGNSTR as a difference")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        first = read_records(arguments.first)
        second = read_records(arguments.second)
    except RecordError as error:
        print(f"compare_gds_records: {error}", file=sys.stderr)
        return 1

    # SUMMARY
    for path, records in ((arguments.first, first), (arguments.second, second)):
        structures, library, units = summary(records)
        print(f"{path}: {len(records)} records, {structures} structures, library {library}, units {units}")

    # RECORD BY RECORD
    # The walk stops at the first record whose kind or length differs, since
    # the records after it no longer pair up.
    differing = {}
    examples = {}
    dates_only = 0
    for (offset, kind, body), (other_offset, other_kind, other_body) in zip(first, second):
        if kind != other_kind or len(body) != len(other_body):
            print(f"out of step at byte {offset} and {other_offset}: {record_name(kind)} of {len(body) + 4} bytes "
                  f"against {record_name(other_kind)} of {len(other_body) + 4}")
            differing["out of step"] = 1
            break
        if body == other_body:
            continue
        if kind in DATE_RECORDS:
            dates_only += 1
            if arguments.ignore_dates:
                continue
        name = record_name(kind)
        differing[name] = differing.get(name, 0) + 1
        examples.setdefault(name, (offset, show_body(kind, body), show_body(kind, other_body)))
    if len(first) != len(second) and "out of step" not in differing:
        differing["record count"] = abs(len(first) - len(second))

    for name, (offset, shown, other_shown) in examples.items():
        print(f"first {name} difference at byte {offset}: {shown} against {other_shown}")
    if arguments.ignore_dates:
        print(f"date records that differ (ignored): {dates_only}")
    if differing:
        print("compare_gds_records: FAIL, differing records: "
              + ", ".join(f"{name} {count}" for name, count in differing.items()))
        return 1
    print("compare_gds_records: pass, every record equal" + (" but the dates" if dates_only else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
