#!/usr/bin/env python3
"""Writes a bad input for scripts/partition_drop.py: the SoC's feed points of
signoff/flatfish_sources.toml with only every fifth row kept, so that the
M7 straps are fed every 100 um in place of every 20 um. The check must fail
on it.

usage: make_sources.py SOURCES.toml OUT.toml
"""

import sys
import tomllib

source, target = sys.argv[1:3]
with open(source, "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]

with open(target, "w") as stream:
    stream.write("# written by tests/cases/partition_drop/make_sources.py: every fifth row of feed points\n")
    stream.write("[power]\n")
    for net, points in sources.items():
        rows = sorted({y for layer, x, y in points})
        kept = set(rows[::5])
        stream.write(f"sources.{net} = [\n")
        for layer, x, y in points:
            if y in kept:
                stream.write(f'  ["{layer}", {x:.3f}, {y:.1f}],\n')
        stream.write("]\n")
print(f"make_sources: wrote {target}")
