#!/usr/bin/env python3
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCES = ROOT / "build" / "b6"
OUTPUT = ROOT / "b6" / "cases"
CONTEXT = 3

# Release folder of each group of cases
GROUPS = [
    ("eco_", "build/eco/"),
    ("core0_", "build/eco_config_core0/"),
    ("reset_", "build/eco_config_core0/"),
]


def read_case(path):
    lines = path.read_text().splitlines()
    first = next(n for n, line in enumerate(lines) if line.startswith("--- "))
    return lines[:first], lines[first:]


def split_files(body):
    files = []
    for line in body:
        if line.startswith("--- "):
            files.append({"old": line[4:], "new": None, "hunks": []})
        elif line.startswith("+++ "):
            files[-1]["new"] = line[4:]
        elif line.startswith("@@"):
            files[-1]["hunks"].append([])
        elif line == "":
            files[-1]["hunks"][-1].append(" ")
        else:
            files[-1]["hunks"][-1].append(line)
    return files


# The context and line numbers come from the six-bank file, because release
# 1.4's patches moved lines and changed some context lines of release 1.1.
def locate(source, hunk, name):
    first = next(n for n, line in enumerate(hunk) if line[:1] in "+-")
    last = max(n for n, line in enumerate(hunk) if line[:1] in "+-")
    before = [line[1:] for line in hunk[:first]]
    after = [line[1:] for line in hunk[last + 1:]]
    middle = hunk[first:last + 1]
    removed = [line[1:] for line in middle if line[:1] in " -"]
    added = [line[1:] for line in middle if line[:1] in " +"]

    # Widest context that is found exactly once. A pure insertion keeps at
    # least one context line on each side, so that it lands between the same
    # two lines as in its own release.
    least = 1 if not any(line[:1] == "-" for line in middle) else 0
    for width in range(max(len(before), len(after)), least - 1, -1):
        head = before[len(before) - min(width, len(before)):]
        tail = after[:min(width, len(after))]
        if len(head) < least or len(tail) < least:
            continue
        block = head + removed + tail
        hits = [n for n in range(len(source) - len(block) + 1) if source[n:n + len(block)] == block]
        if len(hits) == 1:
            return hits[0] + len(head), middle, len(removed), len(added)
        if len(hits) > 1:
            sys.exit(f"{name}: change found {len(hits)} times in the six-bank source")
    sys.exit(f"{name}: change not found in the six-bank source")


def rewrite(path, release):
    name = path.name
    preamble, body = read_case(path)
    out = [
        preamble[0],
        f"Written by b6/cases/generate.py from tests/cases/{name} for the six-bank sources,",
        "applied after make b6-sources.",
        "",
    ]
    for entry in split_files(body):
        old_path = entry["old"].split("\t")[0]
        if not old_path.startswith("a/" + release):
            sys.exit(f"{name}: {old_path} is not under {release}")
        relative = old_path[len("a/" + release):]
        source = (SOURCES / relative).read_text().splitlines()
        out.append(f"--- a/build/b6/{relative}")
        out.append(f"+++ b/build/b6/{relative}")
        shift = 0
        for hunk in entry["hunks"]:
            start, middle, removed, added = locate(source, hunk, name)
            top = max(0, start - CONTEXT)
            bottom = min(len(source), start + removed + CONTEXT)
            old_count = bottom - top
            new_count = old_count - removed + added
            out.append(f"@@ -{top + 1},{old_count} +{top + 1 + shift},{new_count} @@")
            out += [" " + line for line in source[top:start]]
            out += middle
            out += [" " + line for line in source[start + removed:bottom]]
            shift += added - removed
    return "\n".join(out) + "\n"


def check(text, name):
    # Applies to a copy of the six-bank sources with no offset and no fuzz
    with tempfile.TemporaryDirectory() as scratch:
        copy = pathlib.Path(scratch) / "root"
        subprocess.run(["mkdir", "-p", str(copy / "build")], check=True)
        subprocess.run(["cp", "-r", str(SOURCES), str(copy / "build" / "b6")], check=True)
        result = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "-d", str(copy)],
                                input=text, capture_output=True, text=True)
        report = result.stdout + result.stderr
        if result.returncode != 0 or re.search(r"offset|fuzz|FAILED|malformed", report):
            sys.exit(f"{name}: does not apply cleanly to build/b6\n{report}")


def main():
    if not (SOURCES / "patched").exists():
        sys.exit("build/b6 is missing: run make b6-sources first")
    OUTPUT.mkdir(parents=True, exist_ok=True)
    written = 0
    for prefix, release in GROUPS:
        for path in sorted((ROOT / "tests" / "cases").glob(prefix + "*.patch")):
            text = rewrite(path, release)
            check(text, path.name)
            (OUTPUT / path.name).write_text(text)
            written += 1
    if written == 0:
        sys.exit("no fault cases found in tests/cases")
    print(f"{written} cases written to {OUTPUT.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
