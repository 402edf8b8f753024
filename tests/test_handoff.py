# ============================================================================
# test_handoff.py
# Dates in the hand-off package's GDS and SPEF files
# ============================================================================

import struct
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))

import handoff  # noqa: E402


def record(kind, data=b""):
    return struct.pack(">HH", len(data) + 4, kind) + data


def gds(year):
    dates = struct.pack(">12H", year, 12, 28, 18, 5, 51, year, 12, 28, 18, 5, 51)
    return (record(0x0002, struct.pack(">H", 600)) + record(0x0102, dates)
            + record(0x0206, b"LIB\0") + record(0x0502, dates) + record(0x0606, b"TOP\0")
            + record(0x0700) + record(0x0400))


SPEF = '*SPEF "ieee 1481-1999"\n*DESIGN "top"\n*DATE "18:05:51 Monday December 28, 2026"\n*C_UNIT 1 PF\n'


# Every package file, the GDS and SPEF files written as the package writes them
def package(folder):
    for name, _ in handoff.package_files():
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        if name.endswith(".gds"):
            source = folder / "source.gds"
            source.write_bytes(gds(2026))
            handoff.write_undated(source, path)
        elif name.endswith(".spef"):
            source = folder / "source.spef"
            source.write_text(SPEF)
            handoff.scale_spef(source, path, name.split("_")[-1][:-5])
        else:
            path.write_text(name)
    return folder


def test_package_is_undated(tmp_path):
    folder = package(tmp_path)
    text = handoff.manifest(folder)
    assert "vbf_top/vbf_top.gds" in text
    assert '*DATE ""' in (folder / "vbf_top/vbf_top_slow.spef").read_text()
    assert (folder / "vbf_top/vbf_top.gds").read_bytes() == handoff.undated("x.gds", gds(2025))


def test_two_dates_give_one_manifest(tmp_path):
    first = handoff.manifest(package(tmp_path / "first"))
    later = tmp_path / "later"
    package(later)
    (later / "source.gds").write_bytes(gds(2027))
    handoff.write_undated(later / "source.gds", later / "vbf_top/vbf_top.gds")
    assert handoff.manifest(later) == first


@pytest.mark.parametrize("name, data", [
    ("vbf_top/vbf_top.gds", gds(2026)),
    ("vbf_partition/vbf_partition_fast.spef", SPEF.encode()),
])
def test_dated_file_fails(tmp_path, name, data):
    folder = package(tmp_path)
    (folder / name).write_bytes(data)
    with pytest.raises(handoff.HandoffError, match="time of writing"):
        handoff.manifest(folder)
