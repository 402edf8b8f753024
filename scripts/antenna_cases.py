#!/usr/bin/env python3
# ============================================================================
# antenna_cases.py
# One-gate layouts for the strict antenna check
# ============================================================================

import struct
import sys

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)


# GDSII eight-byte real: excess-64 exponent of 16, 56-bit mantissa
def real8(value):
    exponent = 64
    mantissa = abs(value)
    while mantissa >= 1.0:
        mantissa /= 16.0
        exponent += 1
    while mantissa < 1.0 / 16.0:
        mantissa *= 16.0
        exponent -= 1
    sign = 0x80 if value < 0 else 0
    return bytes([sign | exponent]) + int(round(mantissa * 2 ** 56)).to_bytes(7, "big")


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", len(payload) + 4, kind, data_type) + payload


def text(value):
    data = value.encode("ascii")
    return data + b"\0" * (len(data) % 2)


# One gate of 0.13 x 1.0 um whose poly is contacted beside the active and
# joined to a Metal1 plate of the given side, in nanometres
def write_case(path, plate_um):
    boxes = [
        (ACTIV, 0, 0, 1000, 1000),
        (GATPOLY, 435, -300, 565, 1000),
        (GATPOLY, 350, -700, 650, -300),
        (CONT, 420, -580, 580, -420),
        (METAL1, 350, -650, 650, -350),
        (METAL1, 350, -650 - round(plate_um * 1000), 350 + round(plate_um * 1000), -650),
    ]
    dates = struct.pack(">12h", *([2000, 1, 1, 0, 0, 0] * 2))
    data = record(0x00, 0x02, struct.pack(">h", 600))
    data += record(0x01, 0x02, dates) + record(0x02, 0x06, text("antenna_cases"))
    data += record(0x03, 0x05, real8(1e-3) + real8(1e-9))
    data += record(0x05, 0x02, dates) + record(0x06, 0x06, text("antenna_case"))
    for (layer, datatype), x1, y1, x2, y2 in boxes:
        points = [x1, y1, x2, y1, x2, y2, x1, y2, x1, y1]
        data += record(0x08, 0x00)
        data += record(0x0D, 0x02, struct.pack(">h", layer)) + record(0x0E, 0x02, struct.pack(">h", datatype))
        data += record(0x10, 0x03, struct.pack(">10i", *points)) + record(0x11, 0x00)
    data += record(0x07, 0x00) + record(0x04, 0x00)
    with open(path, "wb") as handle:
        handle.write(data)


# Each argument is PATH:SIDE, the plate's side in um. The gate is 0.13 um2
# and the contact's pad adds 0.09 um2 to the plate.
if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: antenna_cases.py PATH:SIDE ...")
    for argument in sys.argv[1:]:
        path, side = argument.rsplit(":", 1)
        write_case(path, float(side))
