#!/usr/bin/env python3
"""Rate sweep of the haze map alone (tb/map_rate_tb.sv under Verilator).

Every order of up to four different words of one macro must run at one update per core cycle with
every word's sums right: orders of up to eight updates back to back, orders of up to five updates
with up to two words of other macros after each, random mixes of two or three macros with up to four
words each, and mixes of two to four macros of one SRAM column, whose pending writes share a bus.
Random updates with idle cycles check the stored sums. Orders of five words are printed for the
record, since the specification lets them run slower. Exits 1 on any miss, and on any run whose
result line is missing.
"""
import argparse
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = ["tb/macros/fakeram7_256x256.sv", "rtl/hbe_map_ram.sv", "rtl/hbe_map_queue.sv",
           "rtl/hbe_map_cell_add.sv", "rtl/hbe_map.sv", "tb/map_rate_tb.sv"]
RESULT = re.compile(r"sets (\d+) stalls (\d+) rate ([0-9.]+) drops (\d+) errors (\d+)")
MACRO = 3
WORDS = [(MACRO, 16 * (i + 1) + 3, i % 2) for i in range(8)]
OTHERS = [m for m in range(8) if m != MACRO]


def build(out):
    obj = os.path.join(out, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", obj, "--binary", "-j", "4", "--top-module", "map_rate_tb", "-o", "bench"]
    with open(os.path.join(out, "build.log"), "w") as log:
        built = subprocess.run(command + [os.path.join(ROOT, f) for f in SOURCES], cwd=out, stdout=log,
                               stderr=subprocess.STDOUT)
    if built.returncode != 0:
        sys.exit(f"map rate: FAIL, the Verilator build failed (log in {out}/build.log)")
    return os.path.join(obj, "bench")


def run(bench, cells, arguments=()):
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as pattern:
        for cell in cells:
            pattern.write("%d %d %d\n" % cell)
    try:
        text = subprocess.run([bench, f"+pattern={pattern.name}", "+total=600", *arguments],
                              capture_output=True, text=True, timeout=120).stdout
    finally:
        os.unlink(pattern.name)
    match = RESULT.search(text)
    if not match:
        return None
    return float(match.group(3)), int(match.group(4)), int(match.group(5))


def orders(length, words):
    """Orders of length updates over at most words words, each named by its first place."""
    found = []

    def extend(prefix, top):
        if len(prefix) == length:
            found.append(tuple(prefix))
            return
        for word in range(min(top + 2, words)):
            extend(prefix + [word], max(top, word))

    extend([0], 0)
    return found


def with_others(order, gaps, style):
    cells = []
    count = 0
    for _ in range(3):
        for word, gap in zip(order, gaps):
            cells.append(WORDS[word])
            for _ in range(gap):
                if style == "rotating":
                    macro = OTHERS[count % len(OTHERS)]
                    cells.append((macro, 200 + macro, 0))
                else:
                    cells.append((5, 200 + count % 2, count % 2))
                count += 1
    return cells


def name(order, gaps):
    return " ".join("abcdefgh"[word] + " o" * gap for word, gap in zip(order, gaps))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "map_rate"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    bench = build(args.out)
    failed = 0

    # Stored sums under random updates with idle cycles
    for macros, words, seed in ((3, 5, 1), (2, 6, 3), (1, 4, 5), (8, 3, 7)):
        text = subprocess.run([bench, "+random", "+total=20000", f"+macros={macros}", f"+words={words}",
                               f"+seed={seed}"], capture_output=True, text=True, timeout=300).stdout
        match = RESULT.search(text)
        ok = match and int(match.group(4)) == 0 and int(match.group(5)) == 0
        print(f"{'ok  ' if ok else 'FAIL'} random updates over {macros} macros of {words} words: "
              + (match.group(0) if match else "no result line"))
        failed += not ok

    # Orders of up to four words of one macro
    groups = [("back to back, up to 8 updates",
               [(o, (0,) * len(o), "rotating") for n in range(1, 9) for o in orders(n, 4)]),
              ("up to 5 updates, 0 to 2 other words after each",
               [(o, g, s) for n in range(1, 6) for o in orders(n, 4)
                for g in itertools.product(range(3), repeat=n) for s in ("rotating", "two words")])]
    rng = random.Random(1)
    mixes = []
    for _ in range(1000):
        macros = rng.sample(range(8), rng.randint(2, 3))
        words = [(m, 20 * w + m, w % 2) for m in macros for w in range(4)]
        mixes.append([rng.choice(words) for _ in range(rng.randint(2, 12))])

    # Mixes within one SRAM column, whose pending writes share one write-data bus, and two
    # orders that hold the second pending register behind the first
    column_mixes = []
    for _ in range(1000):
        column = rng.randint(0, 1)
        macros = rng.sample(range(4 * column, 4 * column + 4), rng.randint(2, 4))
        words = [(m, 20 * w + m, w % 2) for m in macros for w in range(4)]
        column_mixes.append([rng.choice(words) for _ in range(rng.randint(4, 16))])
    for first, second, other in ((3, 2, 6), (7, 6, 2), (0, 1, 5)):
        a, b, c, d = [(first, 20 * w + first, w % 2) for w in range(4)]
        p, q, r, s = [(second, 20 * w + second, w % 2) for w in range(4)]
        column_mixes += [[a, b, p, (other, 200 + other, 0), c, d, q, r], [a, b, p, q, c, d, r, s]]

    # Each group: its title, and for each pattern its cells and its name
    groups = [(f"{len(items)} orders of up to four words, {title}",
               [(with_others(*item), f"{name(item[0], item[1])} [{item[2]}]") for item in items])
              for title, items in groups]
    groups.append((f"{len(mixes)} random mixes of 2 or 3 macros with up to four words each",
                   [(cells * 3, str(cells)) for cells in mixes]))
    groups.append((f"{len(column_mixes)} mixes of 2 to 4 macros of one SRAM column with up to four words each",
                   [(cells * 3, str(cells)) for cells in column_mixes]))
    with ThreadPoolExecutor(args.jobs) as pool:
        for title, patterns in groups:
            results = list(pool.map(lambda pattern: run(bench, pattern[0]), patterns))
            misses = [(label, result) for (_, label), result in zip(patterns, results)
                      if result is None or result[0] < 1.0 or result[2] != 0]
            print(f"{'ok  ' if not misses else 'FAIL'} {title}: "
                  f"{len(patterns) - len(misses)} at one update per cycle with right sums")
            for label, result in misses[:5]:
                print(f"      {label}: {result}")
            failed += bool(misses)

    # Five words, which may run slower
    for order in ((0, 1, 2, 3, 4), (0, 1, 2, 3, 4, 0)):
        result = run(bench, with_others(order, (0,) * len(order), "rotating"))
        ok = result is not None and result[2] == 0
        print(f"{'ok  ' if ok else 'FAIL'} five words {name(order, (0,) * len(order))}: "
              + (f"{result[0]:.3f} updates per cycle, {result[2]} wrong words" if result else "no result line"))
        failed += not ok

    print("map rate: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
