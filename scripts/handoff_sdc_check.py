#!/usr/bin/env python3
"""Port slacks of the routed block under the stand-alone constraints against those under the source."""

import argparse
import csv
import os
import sys

# largest difference in ps: both files count from the same register's clock pin, and the slacks are
# written to 0.01 ps
TOLERANCE_PS = 0.05


def read_slacks(path):
    with open(path) as handle:
        return {(row["port"], row["check"]): row["slack_ps"] for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of sdc_KIND_MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    failures = 0
    for mode in args.modes:
        for corner in args.corners:
            paths = [os.path.join(args.work, f"sdc_{kind}_{mode}_{corner}.tsv") for kind in ("handoff", "source")]
            missing = [path for path in paths if not os.path.isfile(path)]
            if missing:
                print(f"  FAIL  {mode} {corner}: missing {missing}", flush=True)
                failures += 1
                continue
            handoff, source = (read_slacks(path) for path in paths)
            apart = []
            largest = 0.0
            timed = 0
            for key in sorted(set(handoff) | set(source)):
                ours, theirs = handoff.get(key), source.get(key)
                if ours == "none" and theirs == "none":
                    continue
                if ours in (None, "none") or theirs in (None, "none"):
                    apart.append(f"{key[0]} {key[1]}: {ours} against {theirs}")
                    continue
                timed += 1
                difference = float(ours) - float(theirs)
                largest = max(largest, abs(difference))
                if abs(difference) > TOLERANCE_PS:
                    apart.append(f"{key[0]} {key[1]}: {ours} against {theirs} ps")
            good = timed > 0 and not apart
            print(f"  {'ok  ' if good else 'FAIL'}  {mode} {corner}: {timed} port slacks within {TOLERANCE_PS:g} ps "
                  f"of the source constraints' (largest difference {largest:.2f} ps)"
                  + (f"; {apart[:3]}" if apart else ""), flush=True)
            failures += 0 if good else 1
    if failures:
        print(f"handoff_sdc_check: FAIL, {failures} checks failed", flush=True)
        return 1
    print("handoff_sdc_check: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
