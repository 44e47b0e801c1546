#!/usr/bin/env python3
"""Runs a project check and holds its failed items to a list of known misses.

usage: listed_misses.py LIST -- COMMAND [ARG ...]

COMMAND is one of the project's own checks, which print one line per item ("PASS  name  text" or
"FAIL  name  text") and a verdict line ("NAME PASS" or "NAME FAIL (n)"). LIST holds one known miss per line,
the item's name and its reason separated by a tab; '#' starts a comment. The check's own output is shown
unchanged, and this script passes only if the check gave its verdict and the items that failed are exactly
those listed: a new failure fails, and so does a listed miss that no longer fails, so that the list is
brought up to date. A check that crashes or prints no verdict fails.
"""

import re
import subprocess
import sys


def read_list(path):
    misses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].rstrip("\n")
            if not line.strip():
                continue
            if "\t" not in line:
                sys.exit(f"LISTED MISSES ERROR: {path} line {number}: no tab between item and reason")
            name, reason = (part.strip() for part in line.split("\t", 1))
            if not name or not reason:
                sys.exit(f"LISTED MISSES ERROR: {path} line {number}: an item needs a name and a reason")
            misses[name] = reason
    return misses


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit(__doc__)
    misses = read_list(sys.argv[1])
    result = subprocess.run(sys.argv[3:], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)
    failed = []
    verdict = None
    for line in result.stdout.splitlines():
        item = re.match(r"^FAIL  (\S.*?)(\s{2,}|$)", line)
        if item:
            failed.append(item.group(1))
        if re.match(r"^[A-Z][A-Z -]* (PASS|FAIL)( \(\d+\))?$", line):
            verdict = line
    problems = []
    if verdict is None:
        problems.append(f"no verdict line from the check (exit {result.returncode})")
    if result.returncode != 0 and not failed:
        problems.append(f"the check exited {result.returncode} with no failed item")
    for name in failed:
        if name in misses:
            print(f"LISTED MISS: {name} ({misses[name]})")
        else:
            problems.append(f"unlisted failure: {name}")
    for name in misses:
        if name not in failed:
            problems.append(f"listed miss not seen: {name}; remove it from {sys.argv[1]}")
    for problem in problems:
        print(f"LISTED MISSES FAIL: {problem}")
    if problems:
        return 1
    print(f"LISTED MISSES PASS: {len(failed)} failed item(s), each listed in {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
