#!/usr/bin/env python3
"""Activity of the bench's measurement window, as SAIF in the netlists' names."""

import argparse
import re
import sys


def plain(name):
    """Netlist name in the waveform's form: no escapes, no flop suffix, dots for '/'.

    A synthesized register is named by its RTL path, with '/' at module
    boundaries and a '$' suffix for the flop type.
    """
    name = name.replace("\\", "")
    if "$" in name[1:]:
        name = name[: name.index("$", 1)]
    return name.replace("/", ".")


def saif_path(db_name):
    """Database name split at its hierarchy dividers, each part escaped for SAIF.

    The SAIF reader takes no '/' inside a name, so the parts become nested
    instances, which the reader joins again.
    """
    parts = re.split(r"(?<!\\)/", db_name)
    return [re.sub(r"(?<!\\)([\[\]])", r"\\\1", part) for part in parts]


def read_cells(file_name):
    cells = {"port": [], "register": [], "cell": [], "macro": [], "load": []}
    with open(file_name) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            cells[fields[0]].append(fields[1:])
    return cells


def window_of(log_name):
    figures = {}
    with open(log_name) as stream:
        for line in stream:
            match = re.match(r"FIGURE (\w+) (-?\d+)", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    if "workload_start_ns" not in figures or "workload_end_ns" not in figures:
        sys.exit(f"{log_name}: no measurement window (FIGURE workload_start_ns and workload_end_ns)")
    return figures["workload_start_ns"] * 1000, figures["workload_end_ns"] * 1000


class Waveform:
    """Per-bit time high and toggle count of chosen signals inside a window."""

    def __init__(self, file_name, root):
        self.file_name = file_name
        self.root = root
        self.bits = {}
        self.words = {}

    def read_header(self):
        scopes = []
        with open(self.file_name) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    unit = words[1] if len(words) > 2 else next(stream).split()[0]
                    if unit != "1ps":
                        sys.exit(f"{self.file_name}: timescale {unit}, expected 1ps")
                elif words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4]
                    path = ".".join(scopes + [name])
                    if not path.startswith(self.root + "."):
                        continue
                    path = path[len(self.root) + 1:]
                    low = 0
                    ranged = len(words) > 6 and words[5].startswith("[")
                    if ranged:
                        bounds = words[5].strip("[]").split(":")
                        low = min(int(bound) for bound in bounds)
                    for bit in range(width):
                        key = f"{path}[{low + bit}]" if ranged else path
                        self.bits[key] = (code, bit)
                    word = re.fullmatch(r"(.*)\[(\d+)\]", path)
                    if word and ranged and low == 0:
                        self.words.setdefault(word.group(1), {})[int(word.group(2))] = width
                elif words[0] == "$enddefinitions":
                    break

    def measure(self, wanted, start, end):
        """Fill high time and toggles for the codes in wanted, between start and end (ps)."""
        width = {}
        for code, bit in wanted:
            width[code] = max(width.get(code, 0), bit + 1)
        value = {code: 0 for code in width}
        since = {code: start for code in width}
        self.high = {code: [0] * width[code] for code in width}
        self.toggles = {code: [0] * width[code] for code in width}
        now = 0
        first = None
        # Values at the first time stamp are the dump's starting state, not changes.
        dumped = False
        with open(self.file_name) as stream:
            for line in stream:
                if line.startswith("$enddefinitions"):
                    break
            for line in stream:
                head = line[0]
                if head == "#":
                    now = int(line[1:])
                    if first is None:
                        first = now
                    elif now > first:
                        dumped = True
                    if now > end:
                        break
                    continue
                if head == "b":
                    bits, code = line[1:].split()
                    if code not in value:
                        continue
                    new = int(bits, 2) if "x" not in bits and "z" not in bits else 0
                elif head in "01":
                    code = line[1:].strip()
                    if code not in value:
                        continue
                    new = int(head)
                else:
                    continue
                old = value[code]
                if new == old:
                    continue
                if dumped and now > start:
                    spent = now - since[code]
                    high = self.high[code]
                    limit = len(high)
                    rest = old
                    while rest:
                        lowest = rest & -rest
                        index = lowest.bit_length() - 1
                        if index >= limit:
                            break
                        high[index] += spent
                        rest ^= lowest
                    count = self.toggles[code]
                    rest = old ^ new
                    while rest:
                        lowest = rest & -rest
                        index = lowest.bit_length() - 1
                        if index >= limit:
                            break
                        count[index] += 1
                        rest ^= lowest
                    since[code] = now
                else:
                    since[code] = start
                value[code] = new
        if first is None or first > start + 1000:
            sys.exit(f"{self.file_name}: the dump starts at {first} ps, after the window's start at {start} ps")
        if now < end:
            sys.exit(f"{self.file_name}: the dump ends at {now} ps, before the window's end at {end} ps")
        for code in value:
            spent = end - since[code]
            rest = value[code]
            for index in range(len(self.high[code])):
                if rest >> index & 1:
                    self.high[code][index] += spent

    def activity(self, key):
        code, bit = self.bits[key]
        return self.high[code][bit], self.toggles[code][bit]


class Tree:
    def __init__(self):
        self.children = {}
        self.nets = []

    def child(self, name):
        return self.children.setdefault(name, Tree())

    def add(self, path, pin, key, inverted=False):
        node = self
        for part in path:
            node = node.child(part)
        node.nets.append((pin, key, inverted))

    def entries(self):
        yield from self.nets
        for child in self.children.values():
            yield from child.entries()

    def write(self, stream, name, depth, waveform, duration):
        pad = "  " * depth
        stream.write(f"{pad}(INSTANCE {name}\n")
        for child_name, child in self.children.items():
            child.write(stream, child_name, depth + 1, waveform, duration)
        if self.nets:
            stream.write(f"{pad}  (NET\n")
            for pin, key, inverted in self.nets:
                high, toggles = waveform.activity(key)
                if inverted:
                    high = duration - high
                stream.write(f"{pad}    ({pin} (T0 {duration - high}) (T1 {high}) (TC {toggles}))\n")
            stream.write(f"{pad}  )\n")
        stream.write(f"{pad})\n")


def row_keys(registers, waveform, prefix):
    """Waveform keys of arrays that synthesis stored as rows of several words.

    Such a register is named ARRAY[row][bit], where a row holds consecutive
    words of the RTL array, so its bit index runs past the word's width.
    """
    groups = {}
    for name, _, _ in registers:
        match = re.fullmatch(r"(.*)\[(\d+)\]\[(\d+)\]", prefix + plain(name))
        if match:
            groups.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3)), name))
    keys = {}
    for array, members in groups.items():
        words = waveform.words.get(array, {})
        widths = set(words.values())
        if len(widths) != 1:
            continue
        width = widths.pop()
        row_bits = max(bit for _, bit, _ in members) + 1
        if row_bits <= width:
            continue
        per_row = -(-row_bits // width)
        first = min(words)
        for row, bit, name in members:
            keys[name] = f"{array}[{first + row * per_row + bit // width}][{bit % width}]"
    return keys


def annotate(level, cells, waveform, prefix, node, counts):
    """Match one level's ports, registers and RTL cells below prefix; record them in node."""
    tally = counts.setdefault(level, {"registers": 0, "matched": 0, "ports": 0, "cells": 0, "loads": 0, "unmatched": []})
    for name, _ in cells["port"]:
        key = prefix + name
        if key in waveform.bits:
            node.add([], re.sub(r"([\[\]])", r"\\\1", name), key)
            tally["ports"] += 1
    rows = row_keys(cells["register"], waveform, prefix)
    for name, pin, inverted in cells["register"]:
        tally["registers"] += 1
        key = rows.get(name, prefix + plain(name))
        if key not in waveform.bits and key.endswith("[0]") and key[:-3] in waveform.bits:
            key = key[:-3]
        if key not in waveform.bits:
            tally["unmatched"].append(name)
            continue
        tally["matched"] += 1
        node.add(saif_path(name), pin, key, inverted == "1")
    for name, pin in cells["cell"]:
        key = prefix + plain(name) + "." + pin
        if key in waveform.bits:
            node.add(saif_path(name), pin, key)
            tally["cells"] += 1
    for name, pin, block, block_pin in cells["load"]:
        key = prefix + plain(block) + "." + block_pin
        if key in waveform.bits:
            node.add(saif_path(name), re.sub(r"([\[\]])", r"\\\1", pin), key)
            tally["loads"] += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("log")
    parser.add_argument("engine_cells")
    parser.add_argument("tile_cells")
    parser.add_argument("saif")
    parser.add_argument("summary")
    parser.add_argument("--root", default="rce_engine_tb.dut")
    options = parser.parse_args()

    start, end = window_of(options.log)
    waveform = Waveform(options.vcd, options.root)
    waveform.read_header()
    engine = read_cells(options.engine_cells)
    tile = read_cells(options.tile_cells)

    root = Tree()
    top = root.child(options.root.split(".")[0]).child(options.root.split(".")[1])
    counts = {}
    annotate("engine", engine, waveform, "", top, counts)
    for name, _ in engine["macro"]:
        copy = top.child(saif_path(name)[0])
        annotate(plain(name), tile, waveform, plain(name) + ".", copy, counts)

    waveform.measure({waveform.bits[key] for _, key, _ in root.entries()}, start, end)
    duration = end - start
    with open(options.saif, "w") as stream:
        stream.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n")
        stream.write("(PROGRAM_NAME \"checks/ir_activity.py\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n")
        stream.write(f"(DURATION {duration})\n")
        for name, child in root.children.items():
            child.write(stream, name, 0, waveform, duration)
        stream.write(")\n")

    with open(options.summary, "w") as stream:
        stream.write(f"window {start / 1000:g} to {end / 1000:g} ns\n")
        for level, tally in counts.items():
            stream.write(f"{level}: {tally['matched']} of {tally['registers']} registers, {tally['ports']} port bits,"
                         f" {tally['cells']} outputs of kit cells in the RTL and {tally['loads']} loads of tile outputs\n")
            for name in tally["unmatched"][:5]:
                stream.write(f"  register not in the waveform: {name}\n")
    with open(options.summary) as stream:
        print(stream.read(), end="")
    missing = [level for level, tally in counts.items() if tally["registers"] and tally["matched"] < 0.8 * tally["registers"]]
    if missing:
        sys.exit(f"fewer than 80% of the registers matched in {', '.join(missing)}")


if __name__ == "__main__":
    main()
