# Reference model tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import mda_model as m  # noqa: E402

FORMATS = [m.Format(True, extended, sector, meta)
           for extended in (False, True) for sector in m.SECTOR_BYTES for meta in m.META_BYTES]


def test_selftest():
    assert m.selftest()


@pytest.mark.parametrize("fmt", FORMATS, ids=lambda f: f"{'ext' if f.extended else 'sep'}{f.sector}+{f.meta}")
def test_address_round_trip(fmt):
    for offset in range(0, 2 * fmt.unit, 8):
        kind, address = m.host_to_buffer(fmt, offset)
        assert m.buffer_to_host(fmt, kind, address) == (0, offset)


def test_register_round_trip():
    for fmt in FORMATS:
        assert m.Format.from_register(fmt.register()) == fmt


@pytest.mark.parametrize("seed", range(8))
def test_in_order_write_leaves_every_word(seed):
    rng = random.Random(seed)
    fmt = m.Format(True, True, 512, rng.choice((8, 16, 64)))
    total = 3 * fmt.unit
    beats, offset = [], 0
    while offset < total:
        length = min(4 * rng.randint(1, 8), total - offset)
        beats.append(m.Beat(offset, m.pattern(offset, length)))
        offset += length
    beats[-1].last = True
    result = m.convert_write(fmt, beats)
    assert len(result.words) == total // 8
    assert not result.error_beats and not result.error_at_last
    for (kind, address), value in result.words.items():
        host = m.buffer_to_host(fmt, kind, address)[1]
        assert value == m.pattern(host, 8)


def test_reverse_pieces_join():
    fmt = m.Format(True, False, 512, 0)
    cuts = [0, 12, 100, 204, 308, 412, 512]
    beats = []
    for start, end in reversed(list(zip(cuts, cuts[1:]))):
        beats += m.split(start, end)
    beats[-1].last = True
    result = m.convert_write(fmt, beats)
    assert len(result.words) == 64 and not result.error_at_last and not result.error_beats


def test_separate_kind_change_ends_piece():
    fmt = m.Format(True, False, 512, 8)
    beats = [m.Beat(0, m.pattern(0, 12)), m.Beat(0, m.pattern(0, 8, 1), 1),
             m.Beat(12, m.pattern(12, 4), last=True)]
    result = m.convert_write(fmt, beats)
    assert sorted(result.words) == [(0, 0), (0, 8), (1, 0)]
    assert result.completed_by[(0, 8)] == 2 and not result.error_at_last


def test_invalid_namespace():
    result = m.convert_write(m.Format(False, False, 512, 0), m.finish(m.split(0, 64)))
    assert result.empty_error_last and not result.words


@pytest.mark.parametrize("meta,sectors", [(8, 6), (16, 3), (64, 2)])
def test_read_in_host_order(meta, sectors):
    fmt = m.Format(True, True, 512, meta)
    beats = []
    lines = -(-sectors * meta // 32)
    for sector in range(sectors):
        beats += m.split(sector * 512, (sector + 1) * 512)
        for line in range(lines):
            if line * 32 // meta == sector:
                length = min(32, sectors * meta - line * 32)
                beats.append(m.Beat(line * 32, m.pattern(line * 32, length, 7), 1))
    beats[-1].last = True
    result = m.convert_read(fmt, beats)
    assert not result.empty_error_last and not result.ambiguous
    assert sorted(a for _, a in result.words) == list(range(0, sectors * fmt.unit, 8))


def test_read_line_early_breaks():
    fmt = m.Format(True, True, 4096, 8)
    beats = m.split(0, 4064) + [m.Beat(0, m.pattern(0, 16, 3), 1)] + m.split(4064, 4096)
    result = m.convert_read(fmt, m.finish(beats))
    assert result.empty_error_last and len(result.words) == 4064 // 8
