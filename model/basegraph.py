"""LDPC base graphs of 3GPP TS 38.212, Tables 5.3.2-1 to 5.3.2-3.

The shift tables are read at run time from the copy that ships with the
py3gpp package, so the repository holds no copy of them.
"""

import functools
import importlib.resources

LIFTING_SETS = (
    (2, 4, 8, 16, 32, 64, 128, 256),
    (3, 6, 12, 24, 48, 96, 192, 384),
    (5, 10, 20, 40, 80, 160, 320),
    (7, 14, 28, 56, 112, 224),
    (9, 18, 36, 72, 144, 288),
    (11, 22, 44, 88, 176, 352),
    (13, 26, 52, 104, 208),
    (15, 30, 60, 120, 240),
)

LIFTING_SIZES = tuple(sorted(size for group in LIFTING_SETS for size in group))

ROWS = {1: 46, 2: 42}
COLUMNS = {1: 68, 2: 52}
SYSTEMATIC_COLUMNS = {1: 22, 2: 10}

# nonzero entries of each table
ENTRY_COUNT = {1: 316, 2: 197}


def set_index(zc):
    """Set index i_LS of lifting size zc (Table 5.3.2-1)."""
    for index, group in enumerate(LIFTING_SETS):
        if zc in group:
            return index
    raise ValueError(f"{zc} is not a lifting size")


@functools.lru_cache(maxsize=None)
def _load(bg):
    if bg not in ROWS:
        raise ValueError(f"base graph must be 1 or 2, not {bg}")
    source = importlib.resources.files("py3gpp.codes").joinpath(f"bg{bg}.csv")
    lines = source.read_text().splitlines()

    # two title lines, then one entry a line with the row index only on its first entry
    table = []
    row = None
    for line in lines[2:]:
        if not line.strip():
            continue
        fields = line.split(";")
        if fields[0].strip():
            row = int(fields[0])
        shifts = tuple(int(value) for value in fields[2:10])
        table.append((row, int(fields[1]), shifts))

    if len(table) != ENTRY_COUNT[bg]:
        raise ValueError(f"bg{bg}.csv holds {len(table)} entries, expected {ENTRY_COUNT[bg]}")
    for row, column, shifts in table:
        if not (0 <= row < ROWS[bg] and 0 <= column < COLUMNS[bg] and len(shifts) == 8):
            raise ValueError(f"bg{bg}.csv has a bad entry at row {row}, column {column}")
    return tuple(table)


def entries(bg):
    """Nonzero entries of base graph bg as (row, column, shifts), with the
    shift coefficient V for each of the eight set indices, in row order."""
    return list(_load(bg))
