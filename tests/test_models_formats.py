# Model formats, conversion and scoring

import math
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))

from models.ff import formats  # noqa: E402
from models.ff.bitexact import convert, score  # noqa: E402
from models.ff.formats import GStub, Geom, LinkStub, Track, Window  # noqa: E402


def test_crc_known_answer():
    # CRC-16 with poly 0x1021, init 0xFFFF, no reflection and no xorout gives 0x29B1 for "123456789"
    assert formats.crc16(b"123456789", 8) == 0x29B1
    data = b"123456789"
    words = [int.from_bytes(data[i:i + 3], "big") for i in range(0, 9, 3)]
    assert formats.crc16(words, 24) == 0x29B1
    assert formats.crc16([0x31 << 2, 0x32 << 2], 10) == formats.crc16([0x0C4, 0x0C8], 10)


def test_link_stub_round_trip():
    rng = random.Random(1)
    for _ in range(500):
        stub = LinkStub(layer=rng.randrange(6), module_id=rng.randrange(512),
                        local_x=rng.randrange(-4096, 4096), local_z=rng.randrange(-512, 512),
                        bend=rng.randrange(-16, 16))
        first, second = stub.words()
        assert first < 1 << 24 and second < 1 << 24
        assert LinkStub.unpack((first << 24) | second) == stub
        assert (second & 0xFF) == 0
    assert LinkStub(5, 0x1FF, -1, -1, -1).pack() == 0xBFFFFFFFFF00


def test_records_round_trip():
    gstub = GStub(layer=4, mtype=1, bend=-3, r=12345, phi=-20000, z=-9000)
    assert GStub.width() == 54 and GStub.unpack(gstub.pack()) == gstub
    geom = Geom(mtype=1, z_mod=-1234, phi_mod=-32768, r_mod=16383)
    assert Geom.from_bus_words(*geom.bus_words()) == geom
    assert geom.bus_words() == [(0x8000 << 14) | 16383, 0x8000 | (-1234 & 0x7FFF)]
    track = Track(sector=3, cls=2, mask=0x3E, flags=5, grade=-7, chi2_code=9, rinv=-16384,
                  phi_ref=16383, tanl=-1, z0=2047)
    assert Track.width() == 80 and Track.unpack(track.pack()) == track
    words = track.words()
    assert words[0] >> 8 == 3 and len(words) == 8
    assert Window(w_rz=0x1234, w_rphi=0xABCD).pack() == 0x1234ABCD


def test_link_frame_round_trip_and_checks():
    rng = random.Random(2)
    candidates = [[LinkStub(rng.randrange(6), rng.randrange(512), rng.randrange(-4096, 4096),
                            rng.randrange(-512, 512), rng.randrange(-15, 16))
                   for _ in range(rng.randrange(1, 12))] for _ in range(6)]
    words = formats.build_link_frame(0xA5, candidates)
    assert len(words) == 144 and words[142] == formats.LINK_COMMA
    assert words[0] == formats.header_word(0xA5, 6)
    for lane in range(6):
        assert (words[0] >> (4 * lane + 2)) & 3 == 0b10
    frame = formats.parse_link_frame(words, 0xA5)
    assert frame.good and frame.candidates == candidates
    assert not formats.parse_link_frame(words, 0xA6).good

    bad = list(words)
    bad[143] ^= 1
    assert not formats.parse_link_frame(bad, 0xA5).crc_ok

    # an idle word that is not zero breaks the format even with a matching CRC
    bad = list(words)
    bad[141] = 1
    bad[143] = (bad[143] & 0xFF0000) | formats.crc16(bad[:143], 24)
    parsed = formats.parse_link_frame(bad, 0xA5)
    assert parsed.crc_ok and not parsed.format_ok

    # a frame of 70 stubs fills the frame exactly
    full = [[LinkStub(0, 0, 0, 0, 0)] * 70]
    assert formats.link_frame_capacity_ok(full)
    assert formats.parse_link_frame(formats.build_link_frame(1, full), 1).good
    assert not formats.link_frame_capacity_ok([[LinkStub(0, 0, 0, 0, 0)] * 71])


def test_output_frame():
    track = Track(1, 3, 0x3F, 1, 12, 3, -100, 200, 300, -400)
    words = formats.output_frame(1, 0x17, False, 0b0100, [track] * 3, True, 70, False, True)
    assert len(words) == 144 and all(w < 1024 for w in words)
    assert words[0] == 0x2BC and words[1] == (1 << 9) | 0x17
    assert words[2] == (0b0100 << 6) | 3
    assert words[3] == (1 << 9) | (1 << 8) | (1 << 6) | 63
    parsed = formats.parse_output_frame(words)
    assert parsed["tracks"] == [track] * 3 and parsed["not_fitted"] == 63
    # word 2 counts the graded tracks of the whole event
    words = formats.output_frame(0, 0x17, False, 0, [track] * 2, False, 0, True, False, 29)
    assert words[2] == 29 and formats.parse_output_frame(words)["tracks"] == [track] * 2
    nodata = formats.nodata_frame(0, 5)
    assert nodata[1] == (1 << 8) | 5 and nodata[2] == 0xF << 6 and not any(nodata[3:142])
    assert formats.crc16(nodata[:142], 10) == (nodata[142] << 8) | nodata[143]


def test_conversion_known_answers():
    assert convert.cordic(0, 0, 0) == (0, 57124 - 65536)
    assert convert.ATAN_TABLE == tuple(math.floor(math.atan(2.0 ** -i) * 2 ** 19 + 0.5)
                                       for i in range(17))
    rng = random.Random(3)
    for _ in range(3000):
        r_mod = rng.randrange(2048, 16000)
        local_x = rng.randrange(-4096, 4096)
        phi_mod = rng.randrange(-30000, 30000)
        r, phi = convert.cordic(r_mod, local_x, phi_mod)
        exact_r = math.hypot(r_mod, local_x / 4)
        if exact_r < 16383:
            assert abs(r - exact_r) <= 0.6391
        error = phi - phi_mod - math.atan(local_x / 4 / r_mod) * 2 ** 15
        assert abs((error + 32768) % 65536 - 32768) <= 1.3261
    # worst cases of the accuracy table in the conversion section
    r, _ = convert.cordic(16052, 3969, 0)
    assert abs(abs(r - math.hypot(16052, 3969 / 4)) - 0.639) < 0.001
    _, phi = convert.cordic(2102, 1442, 0)
    assert abs(abs(phi - math.atan(1442 / 4 / 2102) * 2 ** 15) - 1.326) < 0.001
    stub = convert.convert(LinkStub(2, 7, 0, -512, -15), Geom(1, -16384, 100, 6528))
    assert stub == GStub(layer=2, mtype=1, bend=-15, r=6528, phi=100, z=-16384 - 1024 + 32768)


def test_scoring_rule_and_default_forest():
    tree = score.Tree()
    tree.nodes = [(2, 5)] * 31
    tree.leaves = list(range(32))
    assert score.tree_leaf(tree, [0, 0, 10, 0, 0, 0, 0, 0]) == 31
    assert score.tree_leaf(tree, [0, 0, 9, 0, 0, 0, 0, 0]) == 0
    forest = score.default_forest()
    writes = score.forest_writes(forest)
    # tree 9 compares feature 4 + 9 mod 3 with a step of 4, its root at 4 * 16
    assert (0x04240, (4 << 16) | 64) in writes
    assert (0x0425E, (4 << 16) | 4 * 31) in writes
    assert (0x04FFF, 24) in writes
    assert score.forest_from_writes(writes) == forest
    assert score.grade(-1) == -1 and score.grade(768) == 12
    ladder = forest[5]
    for value in (0, 63, 64, 127, 128, 1983, 1984, 5000):
        features = [0] * 8
        features[4 + 5 % 3] = value
        assert score.tree_leaf(ladder, features) == min(31, (value >> 1) // 2)


def test_default_forest_class_and_layer_trees():
    forest = score.default_forest()

    def counts(cls, final, inner, removed=0):
        features = [0] * 8
        features[7] = (cls << 13) | (final << 10) | (inner << 8) | (removed << 7)
        return score.grade_sum(features, forest)

    assert counts(3, 6, 3) == 768
    assert counts(3, 5, 2, 1) == 384 and counts(2, 4, 3, 1) == 384
    assert counts(1, 5, 2) == 384 and counts(1, 4, 2, 1) == 0
    # f_rphi of 4000 reaches leaf 31 in ten of its eleven ladders and leaf 15 in the last
    chi2 = [0, 0, 0, 0, 4000, 0, 0, (3 << 13) | (6 << 10) | (3 << 8)]
    assert score.grade_sum(chi2, forest) == 768 - 10 * 62 - 30
