#!/usr/bin/env python3
"""Copies of the RTL and bench with the change's patch applied, and a design.json naming them."""
import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    sources = design["files"] + design["bench"]["files"]

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    for path in sources + [args.design]:
        target = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(target) or args.out, exist_ok=True)
        shutil.copyfile(path, target)

    # the patch must apply whole, without fuzz, and touch only copied files
    result = subprocess.run(["patch", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-s",
                             "-d", args.out, "-p1", "-i", os.path.abspath(args.patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco-sources: {args.patch} does not apply: {result.stdout}{result.stderr}")

    with open(os.path.join(args.out, args.design)) as handle:
        changed = json.load(handle)
    for key in ("files",):
        changed[key] = [os.path.join(args.out, path) for path in changed[key]]
    changed["bench"]["files"] = [os.path.join(args.out, path) for path in changed["bench"]["files"]]
    for path in changed["files"] + changed["bench"]["files"]:
        if not os.path.isfile(path):
            sys.exit(f"eco-sources: {path} is named in the patched design.json but not there")
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(changed, handle, indent=2)
        handle.write("\n")
    print(f"eco-sources: {args.patch} applied to {len(sources)} files in {args.out}")


if __name__ == "__main__":
    main()
