#!/usr/bin/env python3
"""Write base/design.json: the project's design file with base/rtl/ in place of rtl/.

The spare-cell base of release 1.2 is synthesized from base/rtl (the release 1.1 RTL), so its own
sign-off configuration (signoff/ipr_base.toml) needs a design file that names those sources. Every
other entry, the bench included, is the project's. With --check it compares instead of writing.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--output", default="base/design.json")
    parser.add_argument("--check", action="store_true", help="fail if the output differs")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    files = design["files"]
    if not files or any(not name.startswith("rtl/") for name in files):
        sys.exit("base-design: FAIL: every design file must lie in rtl/")
    design["files"] = ["base/" + name for name in files]
    text = json.dumps(design, indent=2) + "\n"
    if args.check:
        try:
            with open(args.output) as handle:
                old = handle.read()
        except OSError as error:
            sys.exit(f"base-design: FAIL: {error}")
        if old != text:
            sys.exit(f"base-design: FAIL: {args.output} is not what {args.design} gives")
        print(f"base-design: {args.output} equals {args.design} with base/rtl, {len(files)} files")
        return
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"base-design: wrote {args.output}, {len(files)} files")


if __name__ == "__main__":
    main()
