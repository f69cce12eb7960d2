#!/usr/bin/env python3
"""Make a file's date follow its content, so that make's stages do too.

The flow's makefiles (the project's and OpenROAD-flow-scripts') redo a stage
when an input is newer than its outputs. A checkout, a copy or a touch gives a
file a new date without a new content, and a stage would then be redone for
nothing. Before make reads any rule, this script compares every file of the
repository (the build folder and .git left out) with a manifest in the build
folder: a file whose content is the one recorded gets the date recorded with
it back; a file that is new or whose content changed keeps its date, or gets
the present time if its date is not later than the recorded one, and the
manifest takes its new content and date. A stage is then redone when an
input's content changed, not its date.

Usage: content_dates.py MANIFEST [ROOT]
Prints one line, 'content_dates: ok, ...', and exits non-zero on any error.
"""
import hashlib
import os
import sys
import time

SKIP_DIRS = {".git", "build", "__pycache__"}


def files_of(root):
    for folder, dirs, names in os.walk(root):
        dirs[:] = sorted(d for d in dirs if d not in SKIP_DIRS
                         and not os.path.islink(os.path.join(folder, d)))
        for name in sorted(names):
            path = os.path.join(folder, name)
            if os.path.islink(path) or not os.path.isfile(path):
                continue
            yield os.path.relpath(path, root)


def digest(path):
    sha = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_manifest(path):
    entries = {}
    if not os.path.exists(path):
        return entries
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or len(fields[1]) != 40 or not fields[2].isdigit():
                sys.exit(f"content_dates: {path} line {number} cannot be read: {line.rstrip()}")
            entries[fields[0]] = (fields[1], int(fields[2]))
    return entries


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip().splitlines()[-2])
    manifest = sys.argv[1]
    root = sys.argv[2] if len(sys.argv) == 3 else "."
    old = read_manifest(manifest)
    new = {}
    restored = changed = added = 0
    now = time.time_ns()
    for rel in files_of(root):
        path = os.path.join(root, rel)
        sha = digest(path)
        mtime = os.stat(path).st_mtime_ns
        if rel in old and old[rel][0] == sha:
            if mtime != old[rel][1]:
                os.utime(path, ns=(os.stat(path).st_atime_ns, old[rel][1]))
                restored += 1
            new[rel] = old[rel]
            continue
        if rel in old:
            changed += 1
            if mtime <= old[rel][1]:
                mtime = max(now, old[rel][1] + 1)
                os.utime(path, ns=(os.stat(path).st_atime_ns, mtime))
        else:
            added += 1
        new[rel] = (sha, mtime)
    folder = os.path.dirname(manifest)
    if folder:
        os.makedirs(folder, exist_ok=True)
    temporary = manifest + ".tmp"
    with open(temporary, "w") as handle:
        for rel in sorted(new):
            handle.write(f"{rel}\t{new[rel][0]}\t{new[rel][1]}\n")
    os.replace(temporary, manifest)
    print(f"content_dates: ok, {len(new)} files, {restored} dates restored, "
          f"{changed} changed, {added} new")


if __name__ == "__main__":
    main()
