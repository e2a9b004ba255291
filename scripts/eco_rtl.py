#!/usr/bin/env python3
"""ECO RTL: the frozen RTL copied and patched, with its design file."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

TAG = "eco-rtl"


def fail(message):
    print(f"{TAG}: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"{TAG}: {message}", flush=True)


def patched_files(patch):
    """Files that a patch names on its +++ lines, with the first path element taken off."""
    names = []
    with open(patch) as handle:
        for line in handle:
            match = re.match(r"^\+\+\+ (\S+)", line)
            if match:
                names.append(match.group(1).split("/", 1)[1] if "/" in match.group(1) else match.group(1))
    return names


def failed_files(output):
    """Files with a failed hunk or a missing target, from the output of patch."""
    failures = {}
    current = None
    for line in output.splitlines():
        match = re.match(r"^(?:patching|checking) file (\S+)", line)
        if match:
            current = match.group(1)
            continue
        match = re.match(r"^Hunk #(\d+) FAILED", line)
        if match and current:
            failures.setdefault(current, []).append(f"hunk {match.group(1)} failed")
            continue
        match = re.match(r"^can't find file to patch", line)
        if match:
            failures.setdefault(current or "?", []).append("file not found")
        if "Reversed (or previously applied) patch detected" in line and current:
            failures.setdefault(current, []).append("already applied")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Copy the frozen RTL and apply the ECO patches to the copy.")
    parser.add_argument("--design", default="design.json", help="the project's design file, naming rtl/")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="folder that receives rtl/ and design.json")
    args = parser.parse_args()

    if shutil.which("patch") is None:
        fail("the patch command is not installed")

    # frozen sources from the design file
    with open(args.design) as handle:
        design = json.load(handle)
    files = design.get("files", [])
    if not files:
        fail(f"{args.design} names no files")
    for name in files:
        if not name.startswith("rtl/"):
            fail(f"{args.design} names {name}, outside rtl/")
        if not os.path.isfile(name):
            fail(f"{name} is missing")

    # fresh copy
    copy_dir = os.path.join(args.output, "rtl")
    shutil.rmtree(copy_dir, ignore_errors=True)
    os.makedirs(copy_dir)
    for name in files:
        shutil.copyfile(name, os.path.join(args.output, name))
    say(f"copied {len(files)} files of rtl/ to {copy_dir}")

    # apply each patch, first as a trial so that a failed one leaves no half-patched file
    changed = []
    for patch in args.patches:
        targets = patched_files(patch)
        if not targets:
            fail(f"{patch} names no file")
        for name in targets:
            if name not in files:
                fail(f"{patch} changes {name}, which is not a design file in rtl/")
        # no fuzz, so that a patch meets exactly the lines that it was made against
        command = ["patch", "-p1", "-d", args.output, "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                   "-r", "-", "-i", os.path.abspath(patch)]
        trial = subprocess.run(command + ["--dry-run"], capture_output=True, text=True)
        if trial.returncode != 0:
            failures = failed_files(trial.stdout + trial.stderr)
            shutil.rmtree(copy_dir, ignore_errors=True)
            if not failures:
                print(trial.stdout + trial.stderr, end="")
                fail(f"{patch} does not apply (patch exit {trial.returncode})")
            for name, reasons in sorted(failures.items()):
                print(f"{TAG}: FAIL: {patch} does not apply to {name} ({', '.join(reasons)})")
            sys.exit(1)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            shutil.rmtree(copy_dir, ignore_errors=True)
            print(result.stdout + result.stderr, end="")
            fail(f"{patch} failed after its trial passed")
        say(f"applied {patch} to {', '.join(targets)}")
        changed += targets

    # every patched file must differ from the frozen one
    for name in changed:
        with open(name) as frozen, open(os.path.join(args.output, name)) as patched:
            if frozen.read() == patched.read():
                fail(f"{name} is unchanged after the patches")

    # design file of the patched copy, otherwise the project's
    design["files"] = [os.path.join(args.output, name) for name in files]
    with open(os.path.join(args.output, "design.json"), "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")
    say(f"wrote {os.path.join(args.output, 'design.json')}, {len(files)} files, {len(set(changed))} patched")


if __name__ == "__main__":
    main()
