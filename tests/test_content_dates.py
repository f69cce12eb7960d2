#!/usr/bin/env python3
"""Test of flow/scripts/content_dates.py: a touched file gets its recorded
date back, a changed file keeps a date later than its outputs, an unreadable
manifest stops the script, and make redoes a rule only after a content change."""
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts", "content_dates.py")


def run(root, expect_ok=True):
    result = subprocess.run([sys.executable, SCRIPT, os.path.join(root, "build", "dates.tsv"), root],
                            capture_output=True, text=True)
    if expect_ok != (result.returncode == 0):
        sys.exit(f"test_content_dates: FAIL, exit {result.returncode}: {result.stdout}{result.stderr}")
    return result.stdout


def make_question(root):
    """0 when the output is up to date, 1 when make would redo it."""
    return subprocess.run(["make", "-q", "-C", root, "out.txt"], capture_output=True).returncode


def main():
    failures = []
    with tempfile.TemporaryDirectory() as root:
        os.makedirs(os.path.join(root, "build"))
        source = os.path.join(root, "in.txt")
        with open(source, "w") as handle:
            handle.write("one\n")
        with open(os.path.join(root, "Makefile"), "w") as handle:
            handle.write("out.txt: in.txt\n\tcp in.txt out.txt\n")
        os.utime(source, ns=(1_000_000_000, 1_000_000_000))
        first = run(root)
        if "2 new" not in first:
            failures.append(f"first run should record two new files: {first}")
        subprocess.run(["make", "-s", "-C", root, "out.txt"], check=True)
        os.remove(os.path.join(root, "build", "dates.tsv"))
        run(root)  # out.txt is now recorded too
        # A touch without a change: the date comes back and make has nothing to do
        os.utime(source, None)
        if make_question(root) == 0:
            failures.append("make should see the touched input as newer before the script runs")
        out = run(root)
        if "1 dates restored" not in out or os.stat(source).st_mtime_ns != 1_000_000_000:
            failures.append(f"a touched file should get its recorded date back: {out}")
        if make_question(root) != 0:
            failures.append("make should have nothing to do after a touch without a change")
        # A change whose date is older than the recorded one: it is moved to now
        with open(source, "w") as handle:
            handle.write("two\n")
        os.utime(source, ns=(500_000_000, 500_000_000))
        out = run(root)
        if "1 changed" not in out or os.stat(source).st_mtime_ns <= 1_000_000_000:
            failures.append(f"a changed file should get a date after its recorded one: {out}")
        if make_question(root) == 0:
            failures.append("make should redo the rule after a change of content")
        # An unreadable manifest stops the script
        with open(os.path.join(root, "build", "dates.tsv"), "a") as handle:
            handle.write("broken line\n")
        run(root, expect_ok=False)
    if failures:
        for failure in failures:
            print(f"test_content_dates: FAIL  {failure}")
        sys.exit(1)
    print("test_content_dates: PASS, 6 cases")


if __name__ == "__main__":
    main()
