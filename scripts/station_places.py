#!/usr/bin/env python3
"""Places of the bus stations in a placed or routed DEF: the centre and the extent of each station's registers,
in um of the die, with the distance from each station to the next on its bus."""

import argparse
import re
import sys

STATIONS = [
    ("ingest port register", r"u_ingest\.port_data_q"),
    ("ingest head", r"u_pstore\.head_q"),
    ("segmenter read address", r"u_seg\.u_reader\.rd_addr"),
] + [
    ("mouth %d write" % mouth, r"u_pstore\.gen_mouth\[%d\]\.u_mouth\.mouth_wr_q" % mouth) for mouth in range(6)
] + [
    ("mouth %d capture" % mouth, r"u_pstore\.gen_mouth\[%d\]\.u_mouth\.capture_q" % mouth) for mouth in range(6)
] + [
    ("mouth %d decode" % mouth, r"u_pstore\.gen_mouth\[%d\]\.u_mouth\.decode_q" % mouth) for mouth in range(6)
] + [
    ("segmenter output register", r"u_seg\.cbw_data"),
    ("encoder output register", r"u_enc\.cw_data"),
]


def read_components(path):
    scale = 1000.0
    places = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+\S+.*?(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    places.append((name, float(found.group(2)) / scale, float(found.group(3)) / scale))
    if not places:
        sys.exit("station_places: no placed components in %s" % path)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    places = read_components(args.def_file)

    print("station\tregisters\tcentre x\tcentre y\tx from\tx to\ty from\ty to")
    for label, pattern in STATIONS:
        regex = re.compile(pattern + r"(\[|\$|$)")
        matched = [(x, y) for name, x, y in places if regex.match(name)]
        if not matched:
            sys.exit("station_places: no register of '%s' (%s)" % (label, pattern))
        xs = [x for x, _ in matched]
        ys = [y for _, y in matched]
        print("%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" % (
            label, len(matched), sum(xs) / len(xs), sum(ys) / len(ys), min(xs), max(xs), min(ys), max(ys)))


if __name__ == "__main__":
    main()
