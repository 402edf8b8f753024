#!/usr/bin/env python3
# ============================================================================
# compare_builds.py
# Whether two builds of the layout flow wrote the same stage outputs
# ============================================================================
"""Compares the named outputs of two build folders byte for byte, after
replacing each build's root folder with one token. An OpenROAD database
records the path of the extraction rules that a stage read, with its length
in the four bytes ahead of it, so a checkout in another folder writes other
bytes there and nowhere else. A SPEF's *DATE line and a GDS file's library
and structure dates hold the time of writing, and are left out too. With
--def, two databases that differ are written out as DEF and compared again,
since a database also holds record numbers that follow the order of its
edits. Fails on a missing file and on any other difference, which it
locates."""

import argparse
import os
import re
import struct
import subprocess
import sys
import tempfile


def normalized(path, root):
    """The file's bytes with every length-prefixed or plain copy of root
    (and the rest of that path) replaced by one token."""
    with open(path, "rb") as handle:
        data = handle.read()
    token = b"<ROOT>"
    root = root.encode()
    out = bytearray()
    start = 0
    for match in re.finditer(re.escape(root) + rb"[^\x00\s\"']*", data):
        begin = match.start()
        text = match.group(0)
        prefix = data[begin - 4:begin] if begin >= 4 else b""
        if len(prefix) == 4 and struct.unpack("<I", prefix)[0] == len(text) + 1:
            out += data[start:begin - 4] + b"\0\0\0\0"
        else:
            out += data[start:begin]
        out += token + text[len(root):]
        start = match.end()
    out += data[start:]
    return bytes(out)


def undated(name, data):
    """The bytes with the time of writing blanked: a SPEF's *DATE line, and
    the twelve date words of each GDS BGNLIB and BGNSTR record."""
    if name.endswith(".spef"):
        return re.sub(rb"(?m)^\*DATE \"[^\"\n]*\"$", b'*DATE ""', data, count=1)
    if name.endswith(".gds"):
        out = bytearray(data)
        at = 0
        while at + 4 <= len(out):
            length = struct.unpack(">H", out[at:at + 2])[0]
            if length < 4:
                sys.exit(f"compare_builds: {name} has a GDS record of {length} bytes at byte {at}")
            if out[at + 2] in (0x01, 0x05) and out[at + 3] == 0x02:
                out[at + 4:at + length] = bytes(length - 4)
            if out[at + 2] == 0x04:
                break
            at += length
        else:
            sys.exit(f"compare_builds: {name} ends without an ENDLIB record")
        return bytes(out)
    return data


def as_def(path, folder):
    """The database written out as DEF by OpenROAD, whose bytes don't hold
    the database's own record numbers."""
    out = os.path.join(folder, os.path.basename(os.path.dirname(path)) + "_" + os.path.basename(path) + ".def")
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{path}}}\nwrite_def {{{out}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode or not os.path.isfile(out):
        sys.exit(f"compare_builds: OpenROAD could not write {path} as DEF\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="root of the first checkout (its build/ holds the outputs)")
    parser.add_argument("second", help="root of the second checkout")
    parser.add_argument("files", nargs="+", help="outputs, relative to each build/ folder")
    parser.add_argument("--def", dest="as_def", action="store_true",
                        help="where two databases differ, compare them written out as DEF")
    args = parser.parse_args()

    differ = 0
    for name in args.files:
        paths = [f"{root}/build/{name}" for root in (args.first, args.second)]
        try:
            left, right = (undated(name, normalized(path, root))
                           for path, root in zip(paths, (args.first, args.second)))
        except OSError as error:
            sys.exit(f"compare_builds: {error}")
        if left == right:
            print(f"same    {name}")
            continue
        if args.as_def and name.endswith(".odb"):
            with tempfile.TemporaryDirectory() as folder:
                defs = []
                for index, (path, root) in enumerate(zip(paths, (args.first, args.second))):
                    os.makedirs(os.path.join(folder, str(index)))
                    defs.append(normalized(as_def(path, os.path.join(folder, str(index))), root))
            if defs[0] == defs[1]:
                print(f"same    {name} as DEF (the databases' bytes differ)")
                continue
        differ += 1
        at = next((index for index, (a, b) in enumerate(zip(left, right)) if a != b), min(len(left), len(right)))
        print(f"DIFFERS {name}: {len(left)} and {len(right)} bytes, first at byte {at}")
    if differ:
        sys.exit(f"compare_builds: {differ} of {len(args.files)} outputs differ")


if __name__ == "__main__":
    main()
