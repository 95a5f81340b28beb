#!/usr/bin/env python3
"""Run the top-level bench once for every one-entry change of the segmenter's set table.

Each copy of rtl/seg_params.sv gives one lifting size another set index. The run
fails when a copy passes, or fails without an output mismatch at the port.
"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim", required=True, help="simulator command line that takes CHECK_TOP, CHECK_SOURCES and CHECK_DIR")
    parser.add_argument("--sources", required=True, help="file list of the bench on the design's RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--run", required=True, help="plusargs of the run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    source = (ROOT / "rtl" / "seg_params.sv").read_text()
    start = source.index("LIFT_SET [SIZES] = '{")
    end = source.index("};", start)
    entries = [(start + match.start(), int(match.group(1))) for match in re.finditer(r"3'd([0-7])", source[start:end])]
    sizes_start = source.index("LIFT_SIZE [SIZES] = '{")
    sizes = [int(value) for value in re.findall(r"9'd(\d+)", source[sizes_start:source.index("};", sizes_start)])]
    if len(entries) != 51 or len(sizes) != 51:
        sys.exit(f"lifting-set-sweep: found {len(entries)} set entries and {len(sizes)} sizes, expected 51 of each")

    file_list = pathlib.Path(args.sources).read_text().splitlines()
    if file_list.count("rtl/seg_params.sv") != 1:
        sys.exit("lifting-set-sweep: rtl/seg_params.sv is not in the file list")
    out = pathlib.Path(args.out)

    def run(job):
        index, value = job
        position, _ = entries[index]
        folder = out / f"size{sizes[index]}_set{value}"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "seg_params.sv").write_text(source[:position] + f"3'd{value}" + source[position + 4:])
        copy = [str(folder / "seg_params.sv") if line == "rtl/seg_params.sv" else line for line in file_list]
        (folder / "sources.f").write_text("\n".join(copy) + "\n")
        environment = dict(os.environ, CHECK_TOP=args.top, CHECK_SOURCES=str(folder / "sources.f"), CHECK_DIR=str(folder))
        try:
            result = subprocess.run(shlex.split(args.sim) + shlex.split(args.run), cwd=ROOT, env=environment,
                                    capture_output=True, text=True, timeout=args.timeout)
            log = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired:
            log = "time-out"
            status = 124
        (folder / "run.log").write_text(log)
        passed = status == 0 and "BENCH PASS" in log and "BENCH FAIL" not in log
        at_port = "output data differs from the model" in log
        return sizes[index], entries[index][1], value, status, passed, at_port

    jobs = [(index, value) for index in range(51) for value in range(8) if value != entries[index][1]]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(run, jobs))

    wrong = 0
    for size, old, new, status, passed, at_port in results:
        if passed or not at_port:
            wrong += 1
            verdict = "passed" if passed else f"failed without an output mismatch (exit {status})"
            print(f"FAIL  lifting size {size} with set {new} instead of {old}: the run {verdict}")
    print(f"lifting-set-sweep: {len(results) - wrong} of {len(results)} copies failed with an output mismatch at the port")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
