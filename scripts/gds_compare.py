#!/usr/bin/env python3
"""Compares two GDS files record by record, leaving out the dates.

A GDS library and each of its structures carry the time they were written
(BGNLIB and BGNSTR), so two builds of one layout differ in those bytes alone.
Exit 0: the same records apart from those dates. Exit 1: they differ.
Exit 2: a file is missing, truncated or not a GDS stream.
"""
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def records(path):
    with open(path, 'rb') as stream:
        data = stream.read()
    index = 0
    ended = False
    while index < len(data):
        if index + 4 > len(data):
            raise ValueError(f'{path}: truncated record at byte {index}')
        length, kind = struct.unpack('>HB', data[index:index + 3])
        if length < 4 or index + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {index}')
        body = data[index + 4:index + length]
        yield kind, b'' if kind in (BGNLIB, BGNSTR) else body
        index += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f'{path}: no ENDLIB record')


def main():
    if len(sys.argv) != 3:
        print('usage: scripts/gds_compare.py A.gds B.gds')
        return 2
    first, second = sys.argv[1:]
    try:
        left = list(records(first))
        right = list(records(second))
    except (OSError, ValueError) as error:
        print(f'gds_compare: FAIL {error}')
        return 2
    if not left or left[0][0] != 0x00:
        print(f'gds_compare: FAIL {first} does not start with a HEADER record')
        return 2
    if left == right:
        print(f'gds_compare: PASS {first} and {second}: {len(left)} records, the same apart from dates')
        return 0
    for number, (a, b) in enumerate(zip(left, right)):
        if a != b:
            print(f'gds_compare: FAIL {first} and {second} differ at record {number}')
            return 1
    print(f'gds_compare: FAIL {first} has {len(left)} records and {second} {len(right)}')
    return 1


if __name__ == '__main__':
    sys.exit(main())
