#!/usr/bin/env python3
"""Matheson-MDA reference conversion model."""

import argparse
import sys
from dataclasses import dataclass, field

SECTOR_BYTES = (512, 4096)
META_BYTES = (0, 8, 16, 64)
MAX_UNJOINED = 3
LINE_BYTES = 32


@dataclass(frozen=True)
class Format:
    valid: bool
    extended: bool
    sector: int
    meta: int

    @property
    def unit(self):
        return self.sector + self.meta

    @classmethod
    def from_register(cls, value):
        return cls(valid=bool(value & 1), extended=bool(value & 2),
                   sector=SECTOR_BYTES[(value >> 2) & 1],
                   meta=META_BYTES[(value >> 4) & 3])

    def register(self):
        return (int(self.valid) | int(self.extended) << 1
                | SECTOR_BYTES.index(self.sector) << 2
                | META_BYTES.index(self.meta) << 4)


@dataclass
class Beat:
    offset: int
    data: bytes
    kind: int = 0
    last: bool = False

    @property
    def length(self):
        return len(self.data)


@dataclass
class Result:
    # (kind, address) -> 8 bytes, for every word that leaves
    words: dict = field(default_factory=dict)
    # (kind, address) -> index of the input beat that completes the word
    completed_by: dict = field(default_factory=dict)
    # indices of input beats that discard a dword (their output carries error)
    error_beats: list = field(default_factory=list)
    # the final output beat carries error
    error_at_last: bool = False
    # the final output beat is an empty error beat (invalid namespace, broken order)
    empty_error_last: bool = False
    # read: staged metadata word -> host address of the data word it leaves with
    leaves_with: dict = field(default_factory=dict)
    # the outcome depends on a choice that the specification leaves open
    ambiguous: bool = False

    def bytes_at(self, kind):
        """Expected bytes per address of one kind."""
        out = {}
        for (word_kind, address), value in self.words.items():
            if word_kind == kind:
                for i, byte in enumerate(value):
                    out[address + i] = byte
        return out


def host_to_buffer(fmt, offset, kind=0):
    """Buffer kind and address of a host byte."""
    if not fmt.extended:
        return kind, offset
    sector, rest = divmod(offset, fmt.unit)
    if rest < fmt.sector:
        return 0, sector * fmt.sector + rest
    return 1, sector * fmt.meta + rest - fmt.sector


def buffer_to_host(fmt, kind, address):
    """Host kind and offset of a buffer byte."""
    if not fmt.extended:
        return kind, address
    if kind == 0:
        sector, rest = divmod(address, fmt.sector)
        return 0, sector * fmt.unit + rest
    sector, rest = divmod(address, fmt.meta)
    return 0, sector * fmt.unit + fmt.sector + rest


def convert_write(fmt, beats):
    """Buffer words of a write command from its host beats, in arrival order."""
    result = Result()
    if not fmt.valid:
        result.empty_error_last = True
        return result
    waiting = {}
    residue = None
    unjoined = 0
    previous = None

    # complete one word from its two dwords
    def complete(kind, word, low, high, index):
        buffer_kind, address = host_to_buffer(fmt, word * 8, kind)
        result.words[(buffer_kind, address)] = low + high
        result.completed_by[(buffer_kind, address)] = index

    for index, beat in enumerate(beats):
        assert beat.offset % 4 == 0 and beat.length % 4 == 0 and 4 <= beat.length <= 32
        kind = beat.kind if not fmt.extended else 0
        continuation = previous == (kind, beat.offset)

        # turn a residue into a boundary when the run ends
        if not continuation and residue is not None:
            unjoined += 1
            if unjoined > MAX_UNJOINED:
                del waiting[residue]
                unjoined -= 1
                result.error_beats.append(index)
                result.ambiguous = True
            residue = None

        dwords = [beat.data[i:i + 4] for i in range(0, beat.length, 4)]
        first = beat.offset // 4
        i = 0
        while i < len(dwords):
            dword = first + i
            partner = (kind, dword ^ 1)
            if dword % 2 == 0 and i + 1 < len(dwords):
                complete(kind, dword // 2, dwords[i], dwords[i + 1], index)
                i += 2
                continue
            if partner in waiting:
                other = waiting.pop(partner)
                if partner == residue:
                    residue = None
                else:
                    unjoined -= 1
                low, high = (dwords[i], other) if dword % 2 == 0 else (other, dwords[i])
                complete(kind, dword // 2, low, high, index)
            elif dword % 2 == 0:
                waiting[(kind, dword)] = dwords[i]
                residue = (kind, dword)
            elif unjoined < MAX_UNJOINED:
                waiting[(kind, dword)] = dwords[i]
                unjoined += 1
            else:
                result.error_beats.append(index)
            i += 1
        previous = (kind, beat.offset + beat.length)

        if beat.last:
            if waiting:
                result.error_at_last = True
            break
    return result


def convert_read(fmt, beats):
    """Host words of a read command from its buffer beats."""
    result = Result()
    if not fmt.valid:
        result.empty_error_last = True
        return result
    if not fmt.extended or fmt.meta == 0:
        for index, beat in enumerate(beats):
            kind = beat.kind if not fmt.extended else 0
            for i in range(0, beat.length, 8):
                result.words[(kind, beat.offset + i)] = beat.data[i:i + 8]
                result.completed_by[(kind, beat.offset + i)] = index
        return result

    data_next = 0
    lines = 0
    staged = {}
    for index, beat in enumerate(beats):
        assert beat.offset % 8 == 0 and beat.length % 8 == 0
        if beat.kind == 0:
            start_sector, start_rest = divmod(beat.offset, fmt.sector)
            if beat.offset != data_next:
                result.ambiguous = True
            # a sector may start only after the metadata of the one before it
            if start_rest == 0 and start_sector > 0 and lines * LINE_BYTES < start_sector * fmt.meta:
                result.empty_error_last = True
                break
            for i in range(0, beat.length, 8):
                _, host = buffer_to_host(fmt, 0, beat.offset + i)
                result.words[(0, host)] = beat.data[i:i + 8]
                result.completed_by[(0, host)] = index
            data_next = beat.offset + beat.length
            if data_next % fmt.sector == 0:
                sector = data_next // fmt.sector - 1
                _, end_word = buffer_to_host(fmt, 0, data_next - 8)
                for address in range(sector * fmt.meta, (sector + 1) * fmt.meta, 8):
                    if address in staged:
                        _, host = buffer_to_host(fmt, 1, address)
                        result.words[(0, host)] = staged.pop(address)
                        result.completed_by[(0, host)] = index
                        result.leaves_with[(0, host)] = end_word
        else:
            first_sector = beat.offset // fmt.meta
            in_place = (beat.offset == lines * LINE_BYTES
                        and data_next == (first_sector + 1) * fmt.sector)
            if not in_place:
                result.empty_error_last = True
                break
            lines += 1
            for i in range(0, beat.length, 8):
                address = beat.offset + i
                if address // fmt.meta == first_sector:
                    _, host = buffer_to_host(fmt, 1, address)
                    result.words[(0, host)] = beat.data[i:i + 8]
                    result.completed_by[(0, host)] = index
                else:
                    staged[address] = beat.data[i:i + 8]
        if beat.last:
            break
    if staged and not result.empty_error_last:
        result.ambiguous = True
    return result


# Beat builders for the self-test
def pattern(offset, length, seed=0):
    return bytes(((offset + i) * 7 + seed * 13 + 1) & 0xFF for i in range(length))


def split(offset, end, kind=0, step=32, seed=0):
    beats = []
    while offset < end:
        length = min(step, end - offset)
        beats.append(Beat(offset, pattern(offset, length, seed + kind), kind))
        offset += length
    return beats


def finish(beats):
    beats[-1].last = True
    return beats


def check(name, condition):
    print(f"  {name}: {'ok' if condition else 'FAILED'}")
    return bool(condition)


def selftest():
    good = True
    ext8 = Format(True, True, 512, 8)
    ext64 = Format(True, True, 512, 64)
    sep8 = Format(True, False, 512, 8)

    # map the extended-LBA 512+8 host addresses by hand
    print("extended-LBA 512+8 address map")
    good &= check("host 0 is data 0", host_to_buffer(ext8, 0) == (0, 0))
    good &= check("host 511 is data 511", host_to_buffer(ext8, 511) == (0, 511))
    good &= check("host 512 is metadata 0", host_to_buffer(ext8, 512) == (1, 0))
    good &= check("host 519 is metadata 7", host_to_buffer(ext8, 519) == (1, 7))
    good &= check("host 520 is data 512", host_to_buffer(ext8, 520) == (0, 512))
    good &= check("host 1039 is metadata 15", host_to_buffer(ext8, 1039) == (1, 15))
    good &= check("host 1040 is data 1024", host_to_buffer(ext8, 1040) == (0, 1024))
    good &= check("metadata 16 is host 1552", buffer_to_host(ext8, 1, 16) == (0, 1552))
    good &= check("register 0x13 is extended 512+8", Format.from_register(0x13) == ext8)

    # convert a two-sector 512+8 write in 32-byte beats
    print("extended-LBA 512+8 write, two sectors")
    beats = finish(split(0, 1040))
    result = convert_write(ext8, beats)
    data = result.bytes_at(0)
    meta = result.bytes_at(1)
    good &= check("1024 data bytes", len(data) == 1024)
    good &= check("16 metadata bytes", len(meta) == 16)
    good &= check("data 512 is host 520", data[512] == pattern(520, 1)[0])
    good &= check("metadata 8 is host 1032", meta[8] == pattern(1032, 1)[0])
    good &= check("metadata word 0 completed by beat 16", result.completed_by.get((1, 0)) == 16)
    good &= check("no error", not result.error_beats and not result.error_at_last)

    # join a hold right behind it
    print("write pieces: 20-35 holds 20-23, then 16-19 joins")
    beats = [Beat(20, pattern(20, 16)), Beat(16, pattern(16, 4)),
             Beat(0, pattern(0, 16)), Beat(36, pattern(36, 28), last=True)]
    result = convert_write(sep8, beats)
    good &= check("word 16 completed by the second beat", result.completed_by.get((0, 16)) == 1)
    good &= check("word 24 completed by the first beat", result.completed_by.get((0, 24)) == 0)
    good &= check("word 32 joins across 35/36", result.completed_by.get((0, 32)) == 3)
    good &= check("eight words, no error", len(result.words) == 8 and not result.error_at_last)

    # strand a dword at last
    print("write pieces: a dword waiting at last")
    beats = [Beat(0, pattern(0, 20)), Beat(24, pattern(24, 8), last=True)]
    result = convert_write(sep8, beats)
    good &= check("words 0 and 8 and 24 leave", sorted(result.words) == [(0, 0), (0, 8), (0, 24)])
    good &= check("final beat carries error", result.error_at_last)

    # exceed three unjoined boundaries
    print("write pieces: a fourth unjoined boundary")
    order = [(100, 200), (300, 400), (500, 600), (700, 800), (0, 100), (200, 300),
             (400, 500), (600, 700), (800, 1024)]
    beats = []
    for start, end in order:
        beats += split(start, end, step=12 if start == 700 else 32)
    finish(beats)
    result = convert_write(sep8, beats)
    fourth = next(i for i, b in enumerate(beats) if b.offset == 700)
    good &= check("the beat at 700 discards its dword", result.error_beats == [fourth])
    good &= check("word 696 never leaves", (0, 696) not in result.words)
    good &= check("word 704 leaves with that beat", result.completed_by.get((0, 704)) == fourth)
    good &= check("final beat carries error", result.error_at_last)
    good &= check("127 of 128 words leave", len(result.words) == 127)

    # three unjoined boundaries stay legal
    print("write pieces: three unjoined boundaries")
    beats = []
    for start, end in order[:3] + [(0, 100), (200, 300), (400, 500), (600, 1024)]:
        beats += split(start, end)
    result = convert_write(sep8, finish(beats))
    good &= check("all 128 words, no error", len(result.words) == 128
                  and not result.error_beats and not result.error_at_last)

    # read 512+8 with a line after sector 0 and staged metadata
    print("extended-LBA 512+8 read, four sectors")
    beats = []
    for sector in range(4):
        beats += split(sector * 512, (sector + 1) * 512, seed=sector)
        if sector == 0:
            beats.append(Beat(0, pattern(0, 32, 99), 1))
    result = convert_read(ext8, finish(beats))
    good &= check("2080 host bytes", len(result.bytes_at(0)) == 2080)
    good &= check("metadata of sector 0 at host 512", result.words[(0, 512)] == pattern(0, 8, 99))
    good &= check("metadata of sector 1 at host 1032", result.words[(0, 1032)] == pattern(8, 8, 99))
    good &= check("it leaves with host word 1024", result.leaves_with[(0, 1032)] == 1024)
    good &= check("no error", not result.empty_error_last)

    # break the order with a late line
    print("extended-LBA 512+8 read, line one beat late")
    beats = split(0, 512) + split(512, 544) + [Beat(0, pattern(0, 32, 99), 1)]
    result = convert_read(ext8, finish(beats))
    good &= check("discarded from the beat that starts sector 1", result.empty_error_last
                  and len(result.words) == 64)

    # two lines per sector with 64-byte metadata
    print("extended-LBA 512+64 read, one line missing")
    beats = split(0, 512) + [Beat(0, pattern(0, 32, 5), 1)] + split(512, 544)
    result = convert_read(ext64, finish(beats))
    good &= check("broken at the data beat", result.empty_error_last and len(result.words) == 68)

    print("model self-test", "passed" if good else "FAILED")
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked cases")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
