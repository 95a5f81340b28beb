import functools

import numpy as np
import pytest

from py3gpp.nrCRCEncode import nrCRCEncode
from py3gpp.nrCodeBlockSegmentLDPC import nrCodeBlockSegmentLDPC
from py3gpp.nrDLSCHInfo import getZarray
from py3gpp.nrLDPCEncode import nrLDPCEncode, _check_cw, _encode_thangaraj, _load_basegraph
from py3gpp.nrRateMatchLDPC import nrRateMatchLDPC

import basegraph
import harq_model as model

MODULATION = {1: "BPSK", 2: "QPSK", 4: "16QAM", 6: "64QAM", 8: "256QAM"}


def interleave(e, qm):
    # section 5.4.2.2: f[i + j*Qm] = e[i*E/Qm + j]
    return np.asarray(e).reshape(qm, -1).T.reshape(-1)


def reference_set_index(zc):
    for index, group in enumerate(getZarray()):
        if zc in group:
            return index
    raise ValueError(zc)


def reference_encode(blocks, bg):
    # nrLDPCEncode of py3gpp 0.6.0 takes K_b from K rather than B, so on base
    # graph 2 below K = 640 it fails or picks the wrong set index. There its
    # own encoder core is run with the set index of Table 5.3.2-1.
    k, count = blocks.shape
    if bg == 1 or k > 640:
        return nrLDPCEncode(blocks, bg)
    zc = k // 10
    table = _load_basegraph(reference_set_index(zc), bg)
    coded = np.zeros((50 * zc, count), dtype=np.int64)
    for r in range(count):
        block = blocks[:, r]
        word = _encode_thangaraj(table, zc, np.where(block < 0, 0, block)).astype(np.int64)
        word[:k][block < 0] = -1
        coded[:, r] = word[2 * zc:]
    return coded


def random_bits(count, seed):
    return np.random.default_rng(seed).integers(0, 2, count).astype(np.uint8)


def tb_crc16(tbs):
    return tbs <= 3824


def single_block_tbs(bg, zc):
    # one code block at exactly this lifting size, with some filler bits
    kb = basegraph.SYSTEMATIC_COLUMNS[bg]
    for tbs in range(kb * zc - 16 - kb * zc // 40 - 1, 0, -1):
        if tbs + (16 if tb_crc16(tbs) else 24) > model.MAX_CODE_BLOCK[bg]:
            continue
        params = model.segment(tbs, tb_crc16(tbs), bg)
        if params["C"] == 1 and params["Zc"] == zc:
            return tbs
    raise ValueError((bg, zc))


SPREAD = {
    1: [2, 3, 5, 7, 9, 11, 13, 15, 20, 36, 52, 64, 104, 176, 240, 288, 384],
    2: [3, 5, 9, 11, 13, 15, 16, 26, 40, 56, 72, 104, 208, 320, 384],
}
QM_CYCLE = [2, 4, 6, 8, 1]
RATIO_CYCLE = [0.45, 0.8, 1.0, 0.6, 1.3]

# base graph, TBS, Qm, E over N per code block
CASES = []
for bg_case, sizes in SPREAD.items():
    for number, size in enumerate(sizes):
        tbs_case = single_block_tbs(bg_case, size)
        CASES.append((bg_case, tbs_case, QM_CYCLE[number % 5], RATIO_CYCLE[number % 5]))
CASES += [
    (1, 10000, 6, 0.7),
    (1, 25104, 8, 0.5),
    (2, 24, 2, 1.0),
    (2, 4000, 4, 0.9),
    (2, 8004, 2, 0.55),
]


def case_bits(bg, tbs, qm, ratio):
    params = model.segment(tbs, tb_crc16(tbs), bg)
    symbols = int(ratio * params["N"] * params["C"] / qm) + 1
    return qm * symbols


@functools.lru_cache(maxsize=None)
def reference_chain(bg, tbs):
    payload = random_bits(tbs, seed=tbs * 2 + bg)
    tb = nrCRCEncode(payload, "16" if tb_crc16(tbs) else "24A")[:, 0]
    blocks = nrCodeBlockSegmentLDPC(tb, bg)
    return payload, tb, blocks, reference_encode(blocks, bg)


def test_set_index_spread_covers_every_set():
    for bg, sizes in SPREAD.items():
        assert len(sizes) >= 12
        assert {basegraph.set_index(size) for size in sizes} | {basegraph.set_index(7)} == set(range(8))


@pytest.mark.parametrize("poly", ["24A", "24B", "16"])
def test_crc_matches_py3gpp(poly):
    for length in (1, 7, 8, 9, 100, 1001, 8424):
        bits = random_bits(length, seed=length)
        expected = nrCRCEncode(bits, poly)[length:, 0]
        assert np.array_equal(model.crc(bits, poly), expected)


@pytest.mark.parametrize("poly", ["24A", "24B", "16"])
def test_crc_detects_flipped_bit(poly):
    bits = random_bits(3000, seed=5)
    sent = model.attach_crc(bits, poly)
    assert not model.crc(sent, poly).any()
    for position in (0, 1, 1499, 2999, 3000, sent.size - 1):
        received = sent.copy()
        received[position] ^= 1
        assert model.crc(received, poly).any()
        assert not np.array_equal(model.crc(received[:3000], poly), received[3000:])


@pytest.mark.parametrize("bg", [1, 2])
def test_encoder_every_lifting_size(bg):
    rng = np.random.default_rng(bg)
    kb = basegraph.SYSTEMATIC_COLUMNS[bg]
    for zc in basegraph.LIFTING_SIZES:
        k = kb * zc
        block = rng.integers(0, 2, k).astype(np.int8)
        block[k - zc // 2 - 1:] = model.NULL
        coded = model.ldpc_encode(block, bg, zc, basegraph.set_index(zc))
        assert coded.size == model.CODEWORD_COLUMNS[bg] * zc
        expected = reference_encode(block.reshape(-1, 1).astype(np.int64), bg)[:, 0]
        assert np.array_equal(coded, expected), zc


def test_parity_check_rejects_corrupted_codeword():
    bg, zc, ils = 1, 13, 6
    block = random_bits(22 * zc, seed=3).astype(np.int8)
    coded = model.ldpc_encode(block, bg, zc, ils)
    word = np.concatenate([block[:2 * zc], coded])
    table = _load_basegraph(ils, bg)
    assert _check_cw(table, zc, word)
    word[500] ^= 1
    assert not _check_cw(table, zc, word)


@pytest.mark.parametrize("rv", [0, 1, 2, 3])
@pytest.mark.parametrize("bg,tbs,qm,ratio", CASES)
def test_transmit_matches_py3gpp(bg, tbs, qm, ratio, rv):
    payload, tb, blocks, coded = reference_chain(bg, tbs)
    params = model.segment(tbs, tb_crc16(tbs), bg)
    assert params["K"] == blocks.shape[0]
    assert params["C"] == blocks.shape[1]

    model_tb = model.attach_crc(payload, "16" if tb_crc16(tbs) else "24A")
    assert np.array_equal(model_tb, tb)
    model_blocks = model.code_blocks(model_tb, params)
    assert np.array_equal(np.stack(model_blocks, axis=1), blocks)

    g = case_bits(bg, tbs, qm, ratio)
    outputs, sent = model.transmit(payload, tb_crc16(tbs), bg, 0, rv, g, qm, 1)
    assert sent["E"] == model.er_list(g, 1, qm, params["C"])
    assert sum(sent["E"]) == g
    expected = nrRateMatchLDPC(coded, g, rv, MODULATION[qm], 1)
    assert np.array_equal(np.concatenate([interleave(e, qm) for e in outputs]), expected)


def test_wrong_k0_does_not_match_py3gpp():
    bg, tbs, qm = 2, 24, 2
    payload, tb, blocks, coded = reference_chain(bg, tbs)
    params = model.segment(tbs, True, bg)
    expected = nrRateMatchLDPC(coded, 400, 2, MODULATION[qm], 1)
    start = model.k0(2, bg, params["Ncb"], params["Zc"])
    for offset, matches in ((0, True), (params["Zc"], False), (1, False)):
        e = model.bit_select(coded[:, 0], 400, start + offset, params["Ncb"])
        assert np.array_equal(interleave(e, qm), expected) == matches


def test_interleave_helper():
    assert interleave(np.arange(6), 2).tolist() == [0, 3, 1, 4, 2, 5]
    assert interleave(np.arange(8), 4).tolist() == [0, 2, 4, 6, 1, 3, 5, 7]
    assert interleave(np.arange(6), 1).tolist() == list(range(6))


def test_smallest_block():
    params = model.segment(24, True, 2)
    assert (params["B"], params["C"], params["Kb"], params["Zc"], params["ils"]) == (40, 1, 6, 7, 3)
    assert (params["K"], params["F"], params["N"], params["Ncb"]) == (70, 30, 350, 350)

    payload = random_bits(24, seed=1)
    tb = model.attach_crc(payload, "16")
    outputs, _ = model.transmit(payload, True, 2, 0, 0, 120, 2, 1)
    coded = model.ldpc_encode(model.code_blocks(tb, params)[0], 2, 7, 3)
    assert np.array_equal(coded[:26], tb[14:])
    assert np.all(coded[26:56] == model.NULL)
    assert np.count_nonzero(coded == model.NULL) == 30
    assert np.array_equal(outputs[0], coded[coded != model.NULL][:120])


def test_lbrm_worked_case():
    tbs_lbrm = 638984
    count = 76
    nref = tbs_lbrm * 3 // (2 * count)
    assert nref == 12611

    params = model.segment(tbs_lbrm, False, 1, nref)
    assert (params["C"], params["Zc"], params["K"], params["Kprime"]) == (76, 384, 8448, 8432)
    assert (params["N"], params["Ncb"]) == (25344, 12611)
    assert [model.k0(rv, 1, 12611, 384) for rv in range(4)] == [0, 3072, 6144, 10368]

    g = 273 * 12 * 12 * 2 * 8
    lengths = model.er_list(g, 2, 8, count)
    assert lengths == [8272] * 56 + [8288] * 20

    # d as its own positions, fillers at K' - 2 Zc .. K - 2 Zc - 1
    positions = np.arange(params["N"])
    positions[8432 - 768:8448 - 768] = model.NULL
    e = model.bit_select(positions, 8272, 6144, 12611)
    head = 12611 - 6144 - 16
    assert e[0] == 6144
    assert e[head - 1] == 12610
    assert e.max() == 12610
    assert np.array_equal(e[head:], np.arange(8272 - head))
    assert model.NULL not in e

    payload = random_bits(tbs_lbrm, seed=11)
    outputs, sent = model.transmit(payload, False, 1, nref, 2, g, 8, 2)
    assert sent["k0"] == 6144
    assert [e.size for e in outputs] == lengths
    blocks = model.code_blocks(model.attach_crc(payload, "24A"), params)
    for r in (0, 75):
        coded = model.ldpc_encode(blocks[r], 1, 384, params["ils"])
        trace = model.bit_select(positions, outputs[r].size, 6144, 12611)
        assert np.array_equal(outputs[r], coded[trace])


def test_repetition_beyond_ncb():
    # E far above the 170 bits left in a 200-bit buffer
    payload = random_bits(24, seed=2)
    params = model.segment(24, True, 2, nref=200)
    assert params["Ncb"] == 200
    start = model.k0(3, 2, 200, 7)
    assert start == 168

    outputs, _ = model.transmit(payload, True, 2, 200, 3, 1000, 2, 1)
    coded = model.ldpc_encode(model.code_blocks(model.attach_crc(payload, "16"), params)[0], 2, 7, 3)
    buffer = coded[:200]
    circle = np.roll(buffer, -start)
    circle = circle[circle != model.NULL]
    assert circle.size == 170
    e = outputs[0]
    assert e.size == 1000
    assert np.array_equal(e, np.resize(circle, 1000))
    assert np.array_equal(e[:830], e[170:])


def test_er_list_two_layers():
    assert model.er_list(96, 2, 4, 3) == [32, 32, 32]
    assert model.er_list(104, 2, 4, 3) == [32, 32, 40]
    with pytest.raises(ValueError):
        model.er_list(100, 2, 4, 3)


def test_segment_rejects_uneven_split():
    with pytest.raises(ValueError):
        model.segment(8000, False, 2)


def test_word_packing_is_lsb_first():
    bits = [1, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1]
    assert model.pack_words(bits, 8) == [0x01, 0x06]
    assert model.unpack_words([0x01, 0x06], 8, 11).tolist() == bits
