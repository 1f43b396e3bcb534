#!/usr/bin/env python3
import re
import sys

ITEMS = ["wrap_pairs", "carries", "percpu_last", "shared_last"]
SLICES = 8
LINE = re.compile(r"^- REACH (\S+) accesses=(\d+) wrap_pairs=(\d+) carries=(\d+) carry_misplaced=(\d+) "
                  r"percpu_last=(\d+) shared_last=(\d+)$")

if len(sys.argv) < 3:
    sys.exit("usage: reach_count.py RUNS_FILE LOG...")

runs = open(sys.argv[1]).read().splitlines()
failed = False
totals = dict.fromkeys(ITEMS + ["carry_misplaced"], 0)
found = dict.fromkeys(ITEMS, "")

print(f"{'run':<60} " + " ".join(f"{item:>12}" for item in ITEMS))
for log in sys.argv[2:]:
    number = int(re.search(r"run(\d+)\.log$", log).group(1))
    args = runs[number - 1] if number <= len(runs) else "?"
    counts = dict.fromkeys(ITEMS + ["carry_misplaced"], 0)
    slices = 0
    passed = False
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        if line == "BENCH PASS":
            passed = True
        match = LINE.match(line)
        if not match:
            continue
        slices += 1
        values = [int(value) for value in match.groups()[1:]]
        fields = dict(zip(["accesses", "wrap_pairs", "carries", "carry_misplaced", "percpu_last", "shared_last"], values))
        for item in counts:
            counts[item] += fields[item]

    # A run without every slice's line was not built with the monitor or did not end
    if slices != SLICES:
        print(f"{log}: {slices} monitor lines, {SLICES} expected")
        failed = True
    if not passed:
        print(f"{log}: no BENCH PASS")
        failed = True
    print(f"{number:>3} {args:<56} " + " ".join(f"{counts[item]:>12}" for item in ITEMS))
    for item in counts:
        totals[item] += counts[item]
    for item in ITEMS:
        if counts[item] and not found[item]:
            found[item] = str(number)

print(f"{'total':<60} " + " ".join(f"{totals[item]:>12}" for item in ITEMS))
if totals["carry_misplaced"]:
    print(f"REACH FAIL {totals['carry_misplaced']} replica-1 reads in a row other than w div BANKS + D div BANKS + 1")
    failed = True
for item in ITEMS:
    if totals[item] == 0:
        print(f"REACH FAIL {item}: no hits")
        failed = True
if failed:
    sys.exit(1)
print("REACH PASS, first hit of each item in run " + ", ".join(f"{item} {found[item]}" for item in ITEMS))
