#!/usr/bin/env python3
"""Test vectors for the segmenter and rate-matcher unit testbenches, from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import basegraph  # noqa: E402
import harq_model as model  # noqa: E402

ROW_BITS = 384
PAGE_ROWS = 8
PAGES = 256
EV_ECC_UNCORRECTABLE = 5


def pack(bits):
    value = 0
    for index, bit in enumerate(np.asarray(bits).tolist()):
        if bit:
            value |= 1 << index
    return value


def desc_word(last_cb, first_cb, half, er, k0, ncb, k, kprime, zc, ils, bg2, rv, process):
    """cb_desc_t of rtl/belay_pkg.sv, first field at the top."""
    fields = (
        (last_cb, 1), (first_cb, 1), (half, 1), (er, 21), (k0, 15), (ncb, 15), (k, 14),
        (kprime, 14), (zc, 9), (ils, 3), (bg2, 1), (rv, 2), (process, 8),
    )
    word = 0
    for value, width in fields:
        assert 0 <= value < 1 << width, (value, width)
        word = word << width | value
    return word


def job_word(nref, bg2, crc16, tbs, first_page, g, layers_m1, qm, rv, process):
    """job_t of rtl/belay_pkg.sv, first field at the top."""
    fields = (
        (nref, 16), (bg2, 1), (crc16, 1), (tbs, 20), (first_page, 8), (g, 21),
        (layers_m1, 2), (qm, 4), (rv, 2), (process, 8),
    )
    word = 0
    for value, width in fields:
        assert 0 <= value < 1 << width, (value, width)
        word = word << width | value
    return word


def write(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def valid_tbs(tbs, crc16, bg):
    try:
        model.segment(tbs, crc16, bg)
    except ValueError:
        return False
    return True


def near_tbs(rng, low, high, crc16, bg):
    """A TBS in [low, high], a multiple of 8, for which B' divides by C."""
    for _ in range(1000):
        tbs = int(rng.integers(low // 8, high // 8 + 1)) * 8
        if tbs >= 24 and valid_tbs(tbs, crc16, bg):
            return tbs
    raise ValueError(f"no TBS in {low}..{high}")


def transmission_g(rng, params, qm, layers, ratio):
    unit = qm * layers
    return max(unit, int(ratio * params["K"] * params["C"] / unit) * unit)


class Block:
    def __init__(self, rng, tbs, crc16, bg, nref=0):
        self.tbs = tbs
        self.crc16 = crc16
        self.bg = bg
        self.nref = nref
        self.params = model.segment(tbs, crc16, bg, nref)
        payload = rng.integers(0, 2, tbs).astype(np.uint8)
        self.stream = model.attach_crc(payload, "16" if crc16 else "24A")
        self.blocks = model.code_blocks(self.stream, self.params)
        self._coded = None

    def coded(self):
        if self._coded is None:
            p = self.params
            self._coded = [model.ldpc_encode(c, self.bg, p["Zc"], p["ils"]) for c in self.blocks]
        return self._coded


def block_catalogue(rng, throughput):
    """(tbs, crc16, bg, nref) of the blocks of one run."""
    if throughput:
        # back-to-back BG1 code blocks at Zc = 384
        return [(3 * (8448 - 24) - 24, False, 1, 0), (2 * (8448 - 24) - 24, False, 1, 0)]
    items = [
        (24, True, 2, 0),                    # smallest, Zc = 7
        (200, True, 2, 0),
        (1000, False, 1, 0),
        (1000, False, 1, 2000),              # N_cb = 2000, no multiple of Zc
        (1000, False, 1, 940),               # N_cb between the first filler and K - 2 Zc
        (1000, False, 1, 900),               # N_cb below the first filler
        (4976, False, 2, 9000),              # BG2, C = 2, N_cb < N
        (8976, False, 1, 0),                 # BG1, C = 2, Zc = 208
        (8976, False, 2, 0),                 # BG2, C = 3, Zc = 320
        (15336, False, 1, 0),                # BG1, C = 2, code blocks end on a row boundary
        (6888, False, 2, 0),                 # BG2, C = 2, the same
        (3 * (8448 - 24) - 24, False, 1, 0),  # BG1, C = 3, Zc = 384, no fillers
        (360, False, 2, 0),                  # B = 384, one full row
        (744, False, 1, 0),                  # B = 768, two full rows
    ]
    for bg in (1, 2):
        for _ in range(4):
            limit = 8448 if bg == 1 else 3840
            tbs = near_tbs(rng, 24, limit - 24, bool(rng.integers(0, 2)), bg)
            items.append((tbs, tbs + 16 <= 3824 and bool(rng.integers(0, 2)), bg, 0))
    items.append((near_tbs(rng, 30000, 60000, False, 1), False, 1, int(rng.integers(20000, 26000))))
    items.append((near_tbs(rng, 9000, 20000, False, 2), False, 2, int(rng.integers(0, 2)) * 20000))
    checked = []
    for tbs, crc16, bg, nref in items:
        if not valid_tbs(tbs, crc16, bg):
            tbs = near_tbs(rng, tbs - 400, tbs + 400, crc16, bg)
        checked.append((tbs, crc16, bg, nref))
    return checked


def segmenter_vectors(rng, out, throughput):
    store = [int(rng.integers(0, 1 << 62)) for _ in range(PAGES * PAGE_ROWS)]
    ecc = [0] * (PAGES * PAGE_ROWS)
    link = [int(rng.integers(0, PAGES)) for _ in range(PAGES)]
    free = [int(page) for page in rng.permutation(PAGES)]

    jobs, info, reads, descs, cols, events = [], [], [], [], [], []
    cb_count = 0
    process = 0
    for tbs, crc16, bg, nref in block_catalogue(rng, throughput):
        block = Block(rng, tbs, crc16, bg, nref)
        p = block.params
        rows = -(-p["B"] // ROW_BITS)
        pages = -(-rows // PAGE_ROWS)
        chain = [free.pop() for _ in range(pages)]
        for index in range(pages - 1):
            link[chain[index]] = chain[index + 1]

        # payload into its rows, the tail of the last row random
        padded = np.concatenate([block.stream, rng.integers(0, 2, rows * ROW_BITS - p["B"]).astype(np.uint8)])
        addresses = []
        for row in range(rows):
            address = chain[row // PAGE_ROWS] << 3 | row % PAGE_ROWS
            store[address] = pack(padded[row * ROW_BITS:(row + 1) * ROW_BITS])
            addresses.append(address)
        if not throughput and rows > 4 and rng.random() < 0.5:
            for row in rng.choice(rows, size=min(3, rows), replace=False):
                ecc[addresses[row]] = 0x10 | int(rng.integers(0, 12))

        # one or more transmissions of the block
        for repeat in range(1 if throughput else int(rng.integers(1, 3))):
            rv = int(rng.integers(0, 4)) if not throughput else 0
            qm = int(rng.choice([2, 4, 6, 8, 10]))
            layers = int(rng.integers(1, 5))
            g = transmission_g(rng, p, qm, layers, float(rng.choice([0.3, 0.9, 1.5, 2.5, 4.0])))
            if throughput:
                qm, layers, g = 2, 1, p["C"] * 16896
            elif p["C"] > 1 and repeat == 1:
                # G below C N_L Q_m leaves E_r = 0 for the first code blocks
                qm, layers, g = 2, 1, 2
            lengths = model.er_list(g, layers, qm, p["C"])
            start = model.k0(rv, bg, p["Ncb"], p["Zc"])
            info.append(len(reads) | len(descs) << 16 | len(events) << 32)
            jobs.append(job_word(nref, bg - 1, int(crc16), tbs, chain[0], g, layers - 1, qm, rv, process))
            reads.extend(addresses)
            for address in addresses:
                if ecc[address]:
                    events.append(EV_ECC_UNCORRECTABLE << 28 | process << 20 | (ecc[address] & 15) << 16 | address)
            for r, c in enumerate(block.blocks):
                descs.append(desc_word(
                    int(r == p["C"] - 1), int(r == 0), cb_count % 2, lengths[r], start, p["Ncb"], p["K"],
                    p["Kprime"], p["Zc"], p["ils"], bg - 1, rv, process))
                cb_count += 1
                column_count = basegraph.SYSTEMATIC_COLUMNS[bg]
                filled = np.where(c < 0, 0, c)
                for j in range(column_count):
                    cols.append(pack(filled[j * p["Zc"]:(j + 1) * p["Zc"]]))
            process = (process + 37) % 256

    write(out / "seg_store.hex", store, 96)
    write(out / "seg_ecc.hex", ecc, 2)
    write(out / "seg_link.hex", link, 2)
    write(out / "seg_jobs.hex", jobs, 21)
    write(out / "seg_info.hex", info, 12)
    write(out / "seg_reads.hex", reads, 3)
    write(out / "seg_desc.hex", descs, 27)
    write(out / "seg_cols.hex", cols, 96)
    write(out / "seg_events.hex", events, 8)
    write(out / "seg_counts.hex", [len(jobs), len(reads), len(descs), len(events)], 8)
    return len(jobs), len(descs)


def rate_match_vectors(rng, out, throughput):
    descs, code, beats, needed = [], [], [], []
    cb_count = 0
    process = 11
    plans = []
    if throughput:
        block = Block(rng, 3 * (8448 - 24) - 24, False, 1)
        for _ in range(3):
            plans.append((block, 0, 2, 1, block.params["C"] * 16896))
    else:
        for tbs, crc16, bg, nref in block_catalogue(rng, False):
            block = Block(rng, tbs, crc16, bg, nref)
            p = block.params
            for rv in range(4):
                qm = int(rng.choice([2, 4, 6, 8, 10]))
                layers = int(rng.integers(1, 5))
                ratio = float(rng.choice([0.05, 0.4, 1.0, 1.6, 3.3]))
                plans.append((block, rv, qm, layers, transmission_g(rng, p, qm, layers, ratio)))
            # E_r below one beat, and E_r = 0 where G < C N_L Q_m
            if p["C"] == 1 and rng.random() < 0.5:
                plans.append((block, int(rng.integers(0, 4)), 2, 1, 2 * int(rng.integers(1, 60))))
        zero = Block(rng, 8976, False, 1)
        plans.append((zero, 1, 2, 1, 2))

    for block, rv, qm, layers, g in plans:
        p = block.params
        zc = p["Zc"]
        lengths = model.er_list(g, layers, qm, p["C"])
        start = model.k0(rv, block.bg, p["Ncb"], zc)
        for r, coded in enumerate(block.coded()):
            descs.append(desc_word(
                int(r == p["C"] - 1), int(r == 0), cb_count % 2, lengths[r], start, p["Ncb"], p["K"],
                p["Kprime"], zc, p["ils"], block.bg - 1, rv, process))
            cb_count += 1

            # coded columns with random bits where the rate matcher must not look
            for column in range(p["N"] // zc):
                part = coded[column * zc:(column + 1) * zc]
                bits = np.where(part < 0, rng.integers(0, 2, zc), part)
                noise = rng.integers(0, 2, ROW_BITS - zc)
                code.append(pack(np.concatenate([bits, noise])))

            # expected output and the columns it takes
            e = model.bit_select(coded, lengths[r], start, p["Ncb"]) if lengths[r] else np.zeros(0, np.uint8)
            words = model.pack_words(e, 128) if lengths[r] else [0]
            beats.extend(words)
            needed.append(columns_needed(coded, lengths[r], start, p["Ncb"], zc))
        process = (process + 53) % 256

    write(out / "rm_desc.hex", descs, 27)
    write(out / "rm_code.hex", code, 96)
    write(out / "rm_out.hex", beats, 32)
    write(out / "rm_needed.hex", needed, 4)
    write(out / "rm_counts.hex", [len(descs), len(code), len(beats)], 8)
    return len(descs), len(beats)


def columns_needed(coded, length, start, ncb, zc):
    """Columns handed over, from the one holding k0, up to the one that
    completes E_r bits (one column when E_r = 0)."""
    position = start
    taken = 0
    count = 0
    while True:
        count += 1
        end = min(position + zc, ncb)
        taken += int(np.count_nonzero(coded[position:end] >= 0))
        if taken >= length:
            return count
        position = 0 if end == ncb else end


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--throughput", action="store_true", help="only back-to-back BG1 code blocks at Zc = 384")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    jobs, cbs = segmenter_vectors(rng, args.out, args.throughput)
    rm_cbs, rm_beats = rate_match_vectors(rng, args.out, args.throughput)
    print(f"{args.out}: segmenter {jobs} jobs, {cbs} code blocks; rate matcher {rm_cbs} code blocks, {rm_beats} beats")


if __name__ == "__main__":
    main()
