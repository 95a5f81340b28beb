"""Reference model of the Belay-HARQ encode chain.

Covers the TB CRC, code-block segmentation with CRC24B, LDPC encoding and
rate-matching bit selection of 3GPP TS 38.212 (sections 5.1, 5.2.2, 5.3.2
and 5.4.2.1), with limited-buffer rate matching set by N_ref. Bit
interleaving (section 5.4.2.2) is not part of the block and not modelled.

Bit sequences are numpy arrays indexed as in the standard (element k is
a_k, c_k, d_k or e_k). Filler bits (<NULL>) are the value -1 in code blocks
and in coded blocks, so those arrays are int8.
"""

import functools

import numpy as np

try:
    from . import basegraph
except ImportError:
    import basegraph

NULL = -1

CRC_POLYNOMIALS = {
    # generator without its D^L term, and L
    "24A": (0x864CFB, 24),
    "24B": (0x800063, 24),
    "16": (0x1021, 16),
}

MAX_CODE_BLOCK = {1: 8448, 2: 3840}
CODEWORD_COLUMNS = {1: 66, 2: 50}
RV_COLUMNS = {1: (0, 17, 33, 56), 2: (0, 13, 25, 43)}


def _as_bits(bits):
    array = np.asarray(bits)
    if array.ndim != 1:
        array = array.reshape(-1)
    if array.size and (array.min() < 0 or array.max() > 1):
        raise ValueError("bits must be 0 or 1")
    return array.astype(np.uint8)


@functools.lru_cache(maxsize=None)
def _crc_table(poly):
    generator, length = CRC_POLYNOMIALS[poly]
    mask = (1 << length) - 1
    table = []
    for byte in range(256):
        register = byte << (length - 8)
        for _ in range(8):
            if register >> (length - 1) & 1:
                register = ((register << 1) & mask) ^ generator
            else:
                register = (register << 1) & mask
        table.append(register)
    return tuple(table)


def crc(bits, poly):
    """Parity bits p_0..p_{L-1} of bits a_0..a_{A-1} for poly "24A", "24B"
    or "16" (section 5.1). a_0 enters the division first and p_0 is the
    highest-degree parity bit, so the attached sequence is bits then parity."""
    if poly not in CRC_POLYNOMIALS:
        raise ValueError(f"unknown CRC polynomial {poly!r}")
    generator, length = CRC_POLYNOMIALS[poly]
    mask = (1 << length) - 1
    table = _crc_table(poly)
    data = _as_bits(bits)

    # whole bytes
    whole = data.size // 8 * 8
    register = 0
    for byte in np.packbits(data[:whole]).tolist():
        register = ((register << 8) & mask) ^ table[(register >> (length - 8)) ^ byte]

    # tail bits
    for bit in data[whole:].tolist():
        if (register >> (length - 1) & 1) ^ bit:
            register = ((register << 1) & mask) ^ generator
        else:
            register = (register << 1) & mask

    return np.array([register >> (length - 1 - i) & 1 for i in range(length)], dtype=np.uint8)


def attach_crc(bits, poly):
    data = _as_bits(bits)
    return np.concatenate([data, crc(data, poly)])


def lifting_size(kb, kprime):
    """Smallest Z_c of Table 5.3.2-1 with kb * Z_c >= K'."""
    for size in basegraph.LIFTING_SIZES:
        if kb * size >= kprime:
            return size
    raise ValueError(f"no lifting size covers K' = {kprime} with K_b = {kb}")


def segment(tbs, crc16, bg, nref=0):
    """Segmentation parameters of section 5.2.2 for a TB of tbs payload bits
    and its CRC (16 or 24 bits), on base graph bg, with limited-buffer rate
    matching at N_ref = nref (0 for no limit)."""
    if bg not in MAX_CODE_BLOCK:
        raise ValueError(f"base graph must be 1 or 2, not {bg}")
    if tbs < 1:
        raise ValueError("tbs must be positive")
    if not 0 <= nref < 1 << 16:
        raise ValueError("nref is a 16-bit field")

    tb_crc = 16 if crc16 else 24
    b = tbs + tb_crc
    kcb = MAX_CODE_BLOCK[bg]

    # number of code blocks
    if b <= kcb:
        crc_cb = 0
        count = 1
    else:
        crc_cb = 24
        count = -(-b // (kcb - crc_cb))
    bprime = b + count * crc_cb
    if bprime % count:
        # K' = B'/C in the standard, and every TBS of TS 38.214 divides evenly
        raise ValueError(f"B' = {bprime} is not a multiple of C = {count}")
    kprime = bprime // count

    # lifting size
    if bg == 1:
        kb = 22
    elif b > 640:
        kb = 10
    elif b > 560:
        kb = 9
    elif b > 192:
        kb = 8
    else:
        kb = 6
    zc = lifting_size(kb, kprime)
    k = basegraph.SYSTEMATIC_COLUMNS[bg] * zc
    n = CODEWORD_COLUMNS[bg] * zc

    return {
        "tbs": tbs,
        "bg": bg,
        "L": tb_crc,
        "B": b,
        "C": count,
        "L_cb": crc_cb,
        "Bprime": bprime,
        "Kprime": kprime,
        "K": k,
        "Kb": kb,
        "Zc": zc,
        "ils": basegraph.set_index(zc),
        "F": k - kprime,
        "N": n,
        "nref": nref,
        "Ncb": n if nref == 0 else min(n, nref),
    }


def code_blocks(tb_bits_with_crc, params):
    """Code blocks c_r of section 5.2.2, each K values long, with CRC24B when
    C > 1 and filler bits c_K'..c_{K-1} set to NULL (-1)."""
    bits = _as_bits(tb_bits_with_crc)
    if bits.size != params["B"]:
        raise ValueError(f"expected B = {params['B']} bits, got {bits.size}")

    payload = params["Kprime"] - params["L_cb"]
    blocks = []
    for r in range(params["C"]):
        block = np.full(params["K"], NULL, dtype=np.int8)
        part = bits[r * payload:(r + 1) * payload]
        block[:payload] = part
        if params["C"] > 1:
            block[payload:params["Kprime"]] = crc(part, "24B")
        blocks.append(block)
    return blocks


@functools.lru_cache(maxsize=None)
def _encoder_plan(bg, zc, ils):
    rows = basegraph.ROWS[bg]
    kb = basegraph.SYSTEMATIC_COLUMNS[bg]
    offsets = np.arange(zc)

    by_row = [[] for _ in range(rows)]
    for row, column, shifts in basegraph.entries(bg):
        by_row[row].append((column, shifts[ils] % zc))

    # Block b of row i contributes x_b[(k + s) mod Zc] to bit k of the row's
    # check, so every row is one gather from the flattened codeword.
    def gather(pairs):
        if not pairs:
            return np.zeros((0, zc), dtype=np.intp)
        return np.array([column * zc + (offsets + shift) % zc for column, shift in pairs], dtype=np.intp)

    core = range(kb, kb + 4)
    lambdas = [gather([p for p in by_row[i] if p[0] < kb]) for i in range(4)]

    # Summing the four core rows leaves one circulant on the first parity
    # column, because the other core entries cancel in pairs.
    remaining = {column: [] for column in core}
    for i in range(4):
        for column, shift in by_row[i]:
            if column in remaining:
                if shift in remaining[column]:
                    remaining[column].remove(shift)
                else:
                    remaining[column].append(shift)
    if len(remaining[kb]) != 1 or any(remaining[column] for column in core if column != kb):
        raise ValueError(f"base graph {bg} has no double-diagonal core at Zc = {zc}")
    first_shift = remaining[kb][0]

    # then each of the other core columns from a row where it is the only unknown
    solved = {kb}
    order = []
    while len(solved) < 4:
        for i in range(4):
            unknown = [p for p in by_row[i] if p[0] in core and p[0] not in solved]
            if len(unknown) == 1:
                column, shift = unknown[0]
                known = [p for p in by_row[i] if p[0] in solved]
                order.append((i, column, shift, gather(known)))
                solved.add(column)
                break
        else:
            raise ValueError(f"base graph {bg} core cannot be solved")

    extension = []
    for i in range(4, rows):
        if (kb + i, 0) not in by_row[i]:
            raise ValueError(f"row {i} of base graph {bg} has no identity parity entry")
        extension.append((kb + i, gather([p for p in by_row[i] if p[0] < kb + 4])))

    return lambdas, first_shift, order, extension


def ldpc_encode(c, bg, Zc, ils):
    """Coded bits d_0..d_{N-1} of section 5.3.2 for code block c (K = 22 Zc
    or 10 Zc values, fillers NULL). Fillers are encoded as 0 and returned as
    NULL, and the first 2 Zc systematic bits are punctured."""
    kb = basegraph.SYSTEMATIC_COLUMNS[bg]
    columns = basegraph.COLUMNS[bg]
    block = np.asarray(c).reshape(-1)
    if block.size != kb * Zc:
        raise ValueError(f"expected K = {kb * Zc} bits, got {block.size}")
    if Zc not in basegraph.LIFTING_SETS[ils]:
        raise ValueError(f"Zc = {Zc} is not in set {ils}")

    filler = block == NULL
    word = np.zeros(columns * Zc, dtype=np.uint8)
    word[:kb * Zc] = np.where(filler, 0, block)
    lambdas, first_shift, order, extension = _encoder_plan(bg, Zc, ils)

    # core parity
    lam = [np.bitwise_xor.reduce(word[index], axis=0) for index in lambdas]
    total = lam[0] ^ lam[1] ^ lam[2] ^ lam[3]
    word[kb * Zc:(kb + 1) * Zc] = np.roll(total, first_shift)
    for row, column, shift, index in order:
        value = lam[row].copy()
        if len(index):
            value ^= np.bitwise_xor.reduce(word[index], axis=0)
        word[column * Zc:(column + 1) * Zc] = np.roll(value, shift)

    # extension parity
    for column, index in extension:
        word[column * Zc:(column + 1) * Zc] = np.bitwise_xor.reduce(word[index], axis=0)

    coded = word[2 * Zc:].astype(np.int8)
    coded[:kb * Zc - 2 * Zc][filler[2 * Zc:]] = NULL
    return coded


def k0(rv, bg, Ncb, Zc):
    """Starting position of redundancy version rv (Table 5.4.2.1-2)."""
    if rv not in (0, 1, 2, 3):
        raise ValueError(f"rv must be 0 to 3, not {rv}")
    factor = RV_COLUMNS[bg][rv]
    return factor * Ncb // (CODEWORD_COLUMNS[bg] * Zc) * Zc


def er_list(G, NL, Qm, C):
    """Rate-matching output length E_r of each of the C code blocks (section
    5.4.2.1), with every code block scheduled."""
    if G % (NL * Qm):
        raise ValueError("G must be a multiple of NL * Qm")
    symbols = G // (NL * Qm)
    low = NL * Qm * (symbols // C)
    high = NL * Qm * -(-symbols // C)
    return [low if r <= C - symbols % C - 1 else high for r in range(C)]


def bit_select(d, E, k0, Ncb):
    """Output e_0..e_{E-1} of bit selection (section 5.4.2.1). Reading starts
    at d_k0, skips NULL, wraps at Ncb and repeats while E is larger."""
    coded = np.asarray(d)
    if not 0 < Ncb <= coded.size:
        raise ValueError("Ncb must be in 1..N")
    if not 0 <= k0 < Ncb:
        raise ValueError("k0 must be below Ncb")
    positions = (k0 + np.arange(Ncb)) % Ncb
    positions = positions[coded[positions] != NULL]
    if positions.size == 0:
        raise ValueError("the circular buffer holds only NULL")
    return coded[np.resize(positions, E)]


def transmit(payload_bits, crc16, bg, nref, rv, G, Qm, NL):
    """One transmission of a TB: CRC, segmentation, encoding and bit
    selection. Returns the list of e arrays, one a code block, and the
    segmentation parameters with E and k0 added."""
    payload = _as_bits(payload_bits)
    params = segment(payload.size, crc16, bg, nref)
    tb = attach_crc(payload, "16" if crc16 else "24A")

    lengths = er_list(G, NL, Qm, params["C"])
    start = k0(rv, bg, params["Ncb"], params["Zc"])
    params["E"] = lengths
    params["k0"] = start
    params["rv"] = rv

    outputs = []
    for block, length in zip(code_blocks(tb, params), lengths):
        coded = ldpc_encode(block, bg, params["Zc"], params["ils"])
        outputs.append(bit_select(coded, length, start, params["Ncb"]))
    return outputs, params


def pack_words(bits, width):
    """Bit k of a sequence to bit k % width of word k // width."""
    data = _as_bits(bits)
    words = []
    for start in range(0, data.size, width):
        chunk = data[start:start + width].tolist()
        words.append(sum(bit << i for i, bit in enumerate(chunk)))
    return words


def unpack_words(words, width, count):
    bits = [word >> i & 1 for word in words for i in range(width)]
    return np.array(bits[:count], dtype=np.uint8)
