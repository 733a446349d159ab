#!/usr/bin/env python3
"""Verdict of the project's own checks of one level.

Each own check writes its items as lines of the form 'ITEM  PASS|FAIL|NOTE
text' into its log, and a check that failed leaves its log's name in the
level's file of failures; a check that must fail on a bad input and passed
leaves 'negative:NAME' there instead.

The verdict is
- PASS when nothing failed;
- OPEN when every failed check failed only on items that signoff/pending
  lists under the project's own key 'own/LEVEL/ITEM' (ITEM may hold *), each
  printed with its reason; the exit status is then 0, as for the sign-off
  command's OPEN, unless --release is given, which leaves nothing open;
- FAIL otherwise: an item that no row lists, a check that failed without a
  FAIL item (a crash, a missing input, a time-out), a negative check that
  passed on its bad input, or a row of the level under which nothing failed,
  which must be removed.
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

ITEM = re.compile(r"^(\S+)\s+(PASS|FAIL|NOTE)\b")


def pending_rows(path, level):
    """Rows 'own/LEVEL/ITEM  reason' of the pending list for one level.

    The key holds no colon, so that the sign-off command, whose keys are
    NAME:CHECK, leaves the row to the project.
    """
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.partition("  ")
            parts = key.strip().split("/", 2)
            if len(parts) == 3 and parts[0] == "own" and parts[1] == level:
                rows.append((parts[2], reason.strip()))
    return rows


def failed_items(log):
    """FAIL items of a check's log, or None if the log can't be read."""
    try:
        with open(log, errors="replace") as handle:
            text = handle.read()
    except OSError:
        return None
    return [m.group(1) for m in (ITEM.match(line) for line in text.splitlines()) if m and m.group(2) == "FAIL"]


def selftest():
    """Run the verdict on made-up logs; it must fail on each bad input."""
    with tempfile.TemporaryDirectory() as folder:
        logs = os.path.join(folder, "logs")
        os.mkdir(logs)
        with open(os.path.join(logs, "clock.log"), "w") as handle:
            handle.write("clock/insertion/ss  FAIL 7.5 ns\nclock/skew/ss  PASS 0.5 ns\n")
        with open(os.path.join(logs, "crash.log"), "w") as handle:
            handle.write("Error: no such file\n")

        def write(name, text):
            path = os.path.join(folder, name)
            with open(path, "w") as out:
                out.write(text)
            return path

        listed = write("listed", "own/top/clock/insertion/*  best 7.5 ns\n")
        other = write("other", "own/beam/clock/insertion/*  another level\n")
        colon = write("colon", "own:top:clock/insertion/*  old key\n")
        cases = [
            ("listed item", "clock\n", listed, [], 0, "OPEN"),
            ("listed item at a release", "clock\n", listed, ["--release"], 1, "OPEN"),
            ("unlisted item", "clock\n", other, [], 1, "FAIL"),
            ("item under a key with colons", "clock\n", colon, [], 1, "FAIL"),
            ("check without a FAIL item", "clock\ncrash\n", listed, [], 1, "FAIL"),
            ("check without a log", "missing\n", listed, [], 1, "FAIL"),
            ("negative check that passed", "clock\nnegative:clock_tight\n", listed, [], 1, "FAIL"),
            ("row under which nothing fails", "", listed, [], 1, "FAIL"),
            ("nothing failed", "", other, [], 0, "PASS"),
        ]
        bad = 0
        for name, failed, pending, extra, status, verdict in cases:
            run = subprocess.run([sys.executable, __file__, "--level", "top", "--failed", write("failed", failed),
                                  "--logs", logs, "--pending", pending] + extra, capture_output=True, text=True)
            ok = run.returncode == status and f"own checks of top {verdict}" in run.stdout
            print(f"own_verdict selftest: {name}: exit {run.returncode}, {'as expected' if ok else 'WRONG'}")
            bad += not ok
        print(f"own_verdict selftest: {len(cases) - bad} of {len(cases)} cases as expected")
        return 1 if bad else 0


def main():
    if sys.argv[1:] == ["--selftest"]:
        return selftest()
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--failed", required=True, help="file of failed checks, one a line")
    parser.add_argument("--logs", required=True, help="folder of the checks' logs")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--release", action="store_true", help="leave nothing open")
    args = parser.parse_args()

    failed = []
    if os.path.exists(args.failed):
        with open(args.failed) as handle:
            failed = sorted({line.strip() for line in handle if line.strip()})
    rows = pending_rows(args.pending, args.level)
    used = set()
    open_items = []
    errors = []
    for check in failed:
        if check.startswith("negative:"):
            errors.append(f"{check[len('negative:'):]}: passed on a bad input")
            continue
        items = failed_items(os.path.join(args.logs, check + ".log"))
        if items is None:
            errors.append(f"{check}: no log")
            continue
        if not items:
            errors.append(f"{check}: failed with no FAIL item (a crash or a missing input)")
            continue
        for item in items:
            match = [row for row in rows if fnmatch.fnmatchcase(item, row[0])]
            if match:
                used.add(match[0][0])
                open_items.append((check, item, match[0][1]))
            else:
                errors.append(f"{check}: {item} failed and signoff/pending does not list it")
    for pattern, _ in rows:
        if pattern not in used:
            errors.append(f"signoff/pending lists own/{args.level}/{pattern}, under which nothing failed: remove the row")

    for check, item, reason in open_items:
        print(f"own checks of {args.level}: open {item} ({check}): {reason}")
    for error in errors:
        print(f"own checks of {args.level}: {error}")
    if errors:
        print(f"own checks of {args.level} FAIL")
        return 1
    if open_items:
        print(f"own checks of {args.level} OPEN: {len(open_items)} items listed in signoff/pending")
        return 1 if args.release else 0
    print(f"own checks of {args.level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
