#!/usr/bin/env python3
"""Release sums of netlist, parasitics and GDS"""

import hashlib
import os
import re
import sys

BLOCK_BYTES = 16 << 20

# GDSII record types with a rule of their own
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
ENDSTR = 0x07
LAST_RECORD_TYPE = 0x3B

# Element sizes by data type: none, bit array, 2-byte and 4-byte integer,
# 4-byte and 8-byte real, ASCII. A record without data holds its header alone.
NO_DATA = 1 << 16
DATA_MODULUS = {0: NO_DATA, 1: 2, 2: 2, 3: 4, 4: 4, 5: 8, 6: 2}

# BGNLIB and BGNSTR carry twelve 2-byte integers: the year, month, day, hour,
# minute and second of the last change and of the last access
DATE_BYTES = 24
DATE_RECORD_BYTES = 4 + DATE_BYTES
SPECIAL = 1 << 20


class ReadError(Exception):
    pass


def record_rules():
    rules = [0] * 65536
    for record_type in range(LAST_RECORD_TYPE + 1):
        for data_type, modulus in DATA_MODULUS.items():
            rules[record_type << 8 | data_type] = modulus

    # Refuse these records with any other data type, which would escape the checks
    for record_type, data_type in ((HEADER, 2), (BGNLIB, 2), (BGNSTR, 2), (ENDLIB, 0), (ENDSTR, 0)):
        for other in DATA_MODULUS:
            rules[record_type << 8 | other] = 0
        rules[record_type << 8 | data_type] = SPECIAL
    return rules


def masked_gds_sum(path):
    """SHA-256 of a GDSII stream with the dates of BGNLIB and BGNSTR set to zero"""
    rules = record_rules()
    zeros = bytes(DATE_BYTES)
    digest = hashlib.sha256()
    size = os.path.getsize(path)
    offset = 0
    data = b""
    previous = None
    library = False
    in_structure = False
    structures = 0
    ended = False

    with open(path, "rb") as stream:
        while not ended:
            block = stream.read(BLOCK_BYTES)
            if not block:
                break
            if offset == 0 and not data and block[2:4] != b"\x00\x02":
                raise ReadError("no HEADER record at the start")
            data = data + block if data else block
            end = len(data)
            position = 0
            hashed = 0

            # Walk the whole records of this block
            while position + 4 <= end:
                length = data[position] << 8 | data[position + 1]
                code = data[position + 2] << 8 | data[position + 3]
                rule = rules[code]
                if rule < SPECIAL:
                    if rule == 0 or length < 4 or (length - 4) % rule:
                        raise ReadError("malformed record 0x%04x of %d bytes at byte %d"
                                        % (code, length, offset + position))
                    if position + length > end:
                        break
                    previous = code >> 8
                    position += length
                    continue

                # Check the order of the library and structure records
                record_type = code >> 8
                where = offset + position
                if record_type in (BGNLIB, BGNSTR):
                    if length != DATE_RECORD_BYTES:
                        raise ReadError("date record of %d bytes at byte %d" % (length, where))
                elif length != (6 if record_type == HEADER else 4):
                    raise ReadError("record 0x%04x of %d bytes at byte %d" % (code, length, where))
                if position + length > end:
                    break
                if record_type == HEADER and where != 0:
                    raise ReadError("HEADER at byte %d" % where)
                if record_type == BGNLIB:
                    if previous != HEADER:
                        raise ReadError("BGNLIB at byte %d does not follow HEADER" % where)
                    library = True
                elif record_type != HEADER and not library:
                    raise ReadError("record 0x%04x at byte %d before BGNLIB" % (code, where))
                if record_type == BGNSTR:
                    if in_structure:
                        raise ReadError("BGNSTR at byte %d inside a structure" % where)
                    in_structure = True
                    structures += 1
                if record_type == ENDSTR:
                    if not in_structure:
                        raise ReadError("ENDSTR at byte %d outside a structure" % where)
                    in_structure = False
                if record_type == ENDLIB and in_structure:
                    raise ReadError("ENDLIB at byte %d inside a structure" % where)

                # Hash the dates as zeros
                if record_type in (BGNLIB, BGNSTR):
                    digest.update(data[hashed:position + 4])
                    digest.update(zeros)
                    hashed = position + DATE_RECORD_BYTES
                previous = record_type
                position += length
                if record_type == ENDLIB:
                    ended = True
                    break

            digest.update(data[hashed:position])
            offset += position
            data = data[position:]

        # Only zero padding may follow ENDLIB
        if not ended:
            raise ReadError("stream ends at byte %d without ENDLIB" % (offset + len(data)))
        tail = data + stream.read()
    if tail.strip(b"\0"):
        raise ReadError("%d bytes other than padding after ENDLIB" % len(tail))
    digest.update(tail)
    if offset + len(tail) != size:
        raise ReadError("read %d of %d bytes" % (offset + len(tail), size))
    return digest.hexdigest(), size, structures


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(BLOCK_BYTES), b""):
            digest.update(block)
    return digest.hexdigest(), os.path.getsize(path)


# Sum columns of the record's tables: the whole file, or the GDS without dates
SUM_HEADERS = {
    ("File", "Bytes", "SHA-256"): "file",
    ("File", "Bytes", "SHA-256 with dates zeroed"): "masked",
}
CHECKED = [("6_final.v", "file"), ("6_final.spef", "file"), ("6_final.gds", "masked")]


def record_sums(path):
    """Rows of the record's sum tables, by file name and kind of sum"""
    lines = open(path, encoding="utf-8").read().splitlines()
    sums = {}
    index = 0
    while index < len(lines):
        if lines[index].strip() != ".. list-table::":
            index += 1
            continue

        # Gather the table's rows, up to the first line that is not indented
        rows = []
        unparsed = []
        index += 1
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            text = lines[index].strip()
            if text.startswith("* - "):
                rows.append([text[4:].strip()])
            elif text.startswith("- ") and rows:
                rows[-1].append(text[2:].strip())
            elif text and not text.startswith(":"):
                unparsed.append("line %d: %s" % (index + 1, text))
            index += 1
        if not rows or tuple(rows[0]) not in SUM_HEADERS:
            continue
        kind = SUM_HEADERS[tuple(rows[0])]
        if unparsed:
            raise ReadError("unparsed table " + unparsed[0])

        # Read each row's size and sum
        for row in rows[1:]:
            if len(row) != 3:
                raise ReadError("row %s has %d cells" % (row[0], len(row)))
            name, size, digest = row
            if not re.fullmatch(r"\d{1,3}(,\d{3})*", size) or not re.fullmatch(r"[0-9a-f]{64}", digest):
                raise ReadError("unparsed row %s: %s, %s" % (name, size, digest))
            if (name, kind) in sums:
                raise ReadError("two rows for %s" % name)
            sums[(name, kind)] = (int(size.replace(",", "")), digest)
    return sums


def check(record, build):
    print("release: reading %s" % record, flush=True)
    try:
        expected = record_sums(record)
    except (OSError, UnicodeDecodeError, ReadError) as error:
        print("release: FAIL, cannot read the record: %s" % error)
        return 1

    failures = 0
    for name, kind in CHECKED:
        label = name + (" with dates zeroed" if kind == "masked" else "")
        if (name, kind) not in expected:
            print("release: FAIL %s, no row in %s" % (label, record))
            failures += 1
            continue
        size, digest = expected[(name, kind)]
        path = os.path.join(build, name)
        print("release: hashing %s" % path, flush=True)
        try:
            found, found_size = masked_gds_sum(path)[:2] if kind == "masked" else file_sum(path)
        except (OSError, ReadError) as error:
            print("release: FAIL %s, %s" % (label, error))
            failures += 1
            continue
        if found_size != size:
            print("release: FAIL %s, %d bytes where the record has %d" % (label, found_size, size))
            failures += 1
        elif found != digest:
            print("release: FAIL %s, SHA-256 %s where the record has %s" % (label, found, digest))
            failures += 1
        else:
            print("release: pass %s, %d bytes, SHA-256 %s" % (label, size, digest), flush=True)

    if failures:
        print("release: FAIL, %s differs from %s in %d of %d files" % (build, record, failures, len(CHECKED)))
        return 1
    print("release: pass, %s equals %s in %d of %d files" % (build, record, len(CHECKED), len(CHECKED)))
    return 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "check":
        return check(sys.argv[2], sys.argv[3])
    if len(sys.argv) >= 3 and sys.argv[1] == "gds":
        failures = 0
        for path in sys.argv[2:]:
            try:
                digest, size, structures = masked_gds_sum(path)
            except (OSError, ReadError) as error:
                print("release: FAIL %s, %s" % (path, error))
                failures += 1
                continue
            print("%s  %12d  %s, %d structures" % (digest, size, path, structures), flush=True)
        return 1 if failures else 0
    sys.exit("usage: release_sums.py check RECORD BUILD | release_sums.py gds FILE...")


sys.exit(main())
