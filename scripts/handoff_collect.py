#!/usr/bin/env python3
# ============================================================================
# handoff_collect.py
# One hand-off folder with its manifest
# ============================================================================

import argparse
import hashlib
import os
import shutil
import sys

# First bytes or words that each kind of view must hold
SIGNATURES = {
    ".gds":  (b"\x00\x06\x00\x02", "a GDS header record"),
    ".lef":  (b"MACRO ", "a MACRO"),
    ".lib":  (b"library", "a library group"),
    ".v":    (b"module ", "a module"),
    ".spef": (b"*SPEF", "a SPEF header"),
    ".sdc":  (b"create_clock ", "a clock"),
}
SNIFF_BYTES = 1 << 20


def problem_of(name, source):
    if not os.path.isfile(source):
        return f"{source} is missing"
    if os.path.getsize(source) == 0:
        return f"{source} is empty"
    extension = os.path.splitext(name)[1]
    if extension not in SIGNATURES:
        return f"no kind of view is known for {name}"
    signature, meaning = SIGNATURES[extension]
    with open(source, "rb") as handle:
        head = handle.read(SNIFF_BYTES)
    found = head.startswith(signature) if extension == ".gds" else signature in head
    if not found:
        return f"{source} holds no {meaning} in its first {SNIFF_BYTES} bytes"
    return None


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+", metavar="NAME=SOURCE")
    arguments = parser.parse_args()

    # A folder from an earlier run never outlives a failed one.
    if os.path.isdir(arguments.folder):
        shutil.rmtree(arguments.folder)

    views = []
    problems = []
    for item in arguments.views:
        name, _, source = item.partition("=")
        if not name or not source or os.sep in name:
            problems.append(f"unreadable view argument '{item}'")
            continue
        if name in [known for known, _ in views]:
            problems.append(f"{name} is named twice")
        views.append((name, source))
        problem = problem_of(name, source)
        if problem:
            problems.append(f"{name}: {problem}")

    # Nothing is written unless every view is present.
    if problems:
        for problem in problems:
            print(f"HANDOFF FAIL {arguments.folder}: {problem}")
        return 1

    os.makedirs(arguments.folder)

    rows = []
    for name, source in sorted(views):
        target = os.path.join(arguments.folder, name)
        shutil.copyfile(source, target)
        size = os.path.getsize(target)
        if size != os.path.getsize(source):
            print(f"HANDOFF FAIL {arguments.folder}: {source} changed while it was copied")
            return 1
        rows.append((name, size, sha256_of(target)))

    width = max(len(name) for name, _, _ in rows)
    with open(os.path.join(arguments.folder, "manifest.txt"), "w") as manifest:
        manifest.write(f"{'file':<{width}}  {'bytes':>12}  sha256\n")
        for name, size, digest in rows:
            manifest.write(f"{name:<{width}}  {size:>12}  {digest}\n")

    total = sum(size for _, size, _ in rows)
    print(f"HANDOFF {arguments.folder}: {len(rows)} views, {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
