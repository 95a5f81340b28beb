Reference model
===============

The reference model in ``model/harq_model.py`` computes, for one transmission of a transport block, the bits that the block sends on its output stream before bit interleaving. It follows 3GPP TS 38.212, NR Multiplexing and channel coding, and is written in Python with numpy only. The LDPC base graphs are read at run time by ``model/basegraph.py``, which the base-graph generator for the RTL also uses.

Coverage
--------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Function
     - TS 38.212
     - Scope
   * - ``crc``
     - 5.1
     - CRC24A, CRC24B and CRC16, without masking
   * - ``segment``, ``code_blocks``
     - 5.2.2
     - C, K', K, Z_c, set index, F, CRC24B on each code block when C > 1
   * - ``ldpc_encode``
     - 5.3.2
     - both base graphs, all 51 lifting sizes (Tables 5.3.2-1 to 5.3.2-3)
   * - ``k0``, ``er_list``, ``bit_select``
     - 5.4.2.1
     - k0 from Table 5.4.2.1-2, E_r with every code block scheduled, bit selection with filler skip, wrap at N_cb and repetition
   * - ``transmit``
     - 7.2 (DL-SCH)
     - TB CRC, segmentation, encoding and bit selection for one redundancy version

Bit interleaving (section 5.4.2.2) is done outside the block and is not modelled. The base graph, the TB CRC length and N_ref are inputs, as the descriptor and the transmit command carry them, so neither the base graph selection of section 7.2.2 nor the TBS determination of TS 38.214 is modelled.

Conventions
-----------

A bit sequence is a one-dimensional numpy array, element k being a_k, c_k, d_k or e_k of the standard. In the CRC, a_0 enters the division first and p_0 is the parity bit of the highest degree, so a block with its CRC is a_0 to a_{A-1} followed by p_0 to p_{L-1}.

Filler bits (<NULL>) are the value -1 in a code block c_r and in a coded block d, which are therefore int8 arrays. The fillers are c_K' to c_{K-1}. The encoder takes them as 0, and the coded block carries -1 at d_{K'-2Z_c} to d_{K-2Z_c-1}. The coded block excludes the first 2 Z_c systematic bits, so it is N bits long (66 Z_c for base graph 1 and 50 Z_c for base graph 2).

In the hardware, bit k of a stream lies in word k // W at bit k % W, where W is the width of the word (LSB first). ``pack_words`` and ``unpack_words`` convert between the two forms for test vectors.

The base-graph entries are listed by ``entries(bg)`` as (row, column, shifts), with the shift coefficient V for each of the eight set indices. The shift that applies at Z_c is V mod Z_c.

Segmentation takes K' = B'/C exactly. A TBS and base graph for which B' is not a multiple of C is rejected with ``ValueError``. The TBS rules of TS 38.214, with the base graph chosen as section 7.2.2 states, never give such a case.

Limited-buffer rate matching
----------------------------

DL-SCH uses limited-buffer rate matching (I_LBRM = 1). The block receives N_ref itself in a 16-bit field, and 0 means no limit. N_cb is N when N_ref is 0 and min(N, N_ref) otherwise. k0 is computed from N_cb, and bit selection wraps at N_cb, which need not be a multiple of Z_c.

The worked case is a two-layer carrier of 273 PRBs with 256QAM and TBS_LBRM = 638,984. N_ref is floor(TBS_LBRM / (C x 2/3)).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - C, K', Z_c
     - 76, 8,432, 384
   * - N, N_ref = N_cb
     - 25,344, 12,611
   * - k0 for RV0 to RV3
     - 0, 3,072, 6,144, 10,368
   * - E_r at G = 628,992 (two layers, Q_m = 8)
     - 8,272 for r = 0 to 55, 8,288 for r = 56 to 75

Cross-check
-----------

``model/test_model.py`` compares the model with the py3gpp package, version 0.6.0. It runs in about 6 s on one core with ``python3 -m pytest -q model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Cases
   * - CRC
     - three polynomials, lengths of 1 to 8,424 bits, against ``nrCRCEncode``, and a flipped bit detected at six positions
   * - Encoder
     - all 51 lifting sizes of both base graphs with filler bits, against py3gpp's encoder
   * - Whole chain
     - 17 lifting sizes of base graph 1 and 16 of base graph 2 from Z_c = 2 and 3 up to 384, every set index, one code block each, and four TBs of two or three code blocks, each at RV0 to RV3, Q_m of 1 to 8 and E_r from 0.45 N to 1.3 N. Code blocks are compared with ``nrCodeBlockSegmentLDPC`` and the output with ``nrRateMatchLDPC``.
   * - Smallest block
     - TBS 24 with CRC16 on base graph 2 (B = 40, Z_c = 7, F = 30, N = 350)

py3gpp's ``nrRateMatchLDPC`` includes bit interleaving, so the test applies the interleaver of section 5.4.2.2 to the model's output before comparing. It supports one layer only, so two-layer E_r is checked by hand.

py3gpp's ``nrLDPCEncode`` derives K_b from K instead of B. On base graph 2 with K of 640 or less (Z_c up to 64) it then fails or uses the wrong set index, and only its output for larger K is used. For those small blocks the test runs py3gpp's own encoder core with the set index of Table 5.3.2-1.

py3gpp has no limited-buffer rate matching, so every comparison runs with N_ref = 0. The N_cb path rests on the worked case above, in which k0 and the wrap at 12,611 are traced position by position, and on a repetition case with N_ref = 200 on the smallest block (170 non-filler bits in the buffer, E = 1,000). The tests do not cover CRC masking, TBS determination or base graph selection, none of which the block performs.
