#!/usr/bin/env python3
"""Landing gate on the mutation test's result line and its row in signoff/pending"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

RESULT = re.compile(r"^(PASS|FAIL) mutants_standin: caught (\d+) of (\d+) and (\d+) of (\d+) "
                    r"\(bars (\d+) and (\d+), seed (\d+)\)$")
ROW = re.compile(r"^mutants_standin\s+caught (\d+) of (\d+) and (\d+) of (\d+) at seed (\d+) "
                 r"\(bars (\d+) and (\d+)")


def fail(reason):
    print(f"FAIL mutants_standin gate: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="output of scripts/mutants/mutants.py")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    args = parser.parse_args()

    lines = args.log.read_text().splitlines() if args.log.is_file() else []
    if not lines:
        fail(f"no output in {args.log}")
    result = RESULT.match(lines[-1])
    if not result:
        fail(f"last line is not a result line: {lines[-1]!r}")
    verdict = result.group(1)
    caught_all, count_all, caught_control, count_control, bar_all, bar_control, seed = (
        int(value) for value in result.group(2, 3, 4, 5, 6, 7, 8))

    rows = [line for line in args.pending.read_text().splitlines() if line.startswith("mutants_standin")]
    if verdict == "PASS":
        if rows:
            fail("both bars are met, so the mutants_standin row in signoff/pending must go")
        print(f"PASS mutants_standin gate: caught {caught_all} and {caught_control}, both bars met")
        return

    # a result under the bars lands only at or above the figures of its pending row
    if caught_control < bar_control:
        fail(f"control logic {caught_control} of {count_control} is under its bar of {bar_control}")
    if len(rows) != 1:
        fail(f"signoff/pending has {len(rows)} mutants_standin rows, not one")
    row = ROW.match(rows[0])
    if not row:
        fail(f"mutants_standin row in signoff/pending does not give its figures: {rows[0][:80]!r}")
    listed_all, listed_count_all, listed_control, listed_count_control, listed_seed, listed_bar_all, \
        listed_bar_control = (int(value) for value in row.groups())
    if (listed_count_all, listed_count_control, listed_seed, listed_bar_all, listed_bar_control) != \
            (count_all, count_control, seed, bar_all, bar_control):
        fail(f"the row's draw (of {listed_count_all} and of {listed_count_control}, seed {listed_seed}, "
             f"bars {listed_bar_all} and {listed_bar_control}) is not this run's")
    if caught_all < listed_all:
        fail(f"all modules {caught_all} of {count_all} is under the listed {listed_all}")
    if caught_control < listed_control:
        fail(f"control logic {caught_control} of {count_control} is under the listed {listed_control}")
    print(f"OPEN mutants_standin gate: caught {caught_all} of {count_all} (bar {bar_all}, listed "
          f"{listed_all}) and {caught_control} of {count_control} (bar {bar_control}, listed {listed_control})")


if __name__ == "__main__":
    main()
