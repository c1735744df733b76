#!/usr/bin/env python3
# ============================================================================
# late_rtl.py  Patched copy of the sources for the late change
# ============================================================================

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

TREES = ["rtl", "tb", "model", "views"]
PATCHES = ["rtl.patch", "tb.patch", "model.patch"]


def fail(message):
    print(f"late-rtl: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def tree_files(root):
    for tree in TREES:
        for folder, _, names in sorted(os.walk(os.path.join(root, tree))):
            for name in sorted(names):
                yield os.path.relpath(os.path.join(folder, name), root)
    yield "design.json"


# Content key of every input: a patch edited back and forth, or a source
# touched without a change, gives the same key and no rebuild.
def content_key(root, patches):
    digest = hashlib.sha256()
    for path in list(tree_files(root)):
        digest.update(path.encode() + b"\0")
        with open(os.path.join(root, path), "rb") as handle:
            digest.update(handle.read())
    for patch in PATCHES:
        path = os.path.join(patches, patch)
        digest.update(patch.encode() + b"\0")
        if os.path.exists(path):
            with open(path, "rb") as handle:
                digest.update(handle.read())
        else:
            digest.update(b"absent")
    return digest.hexdigest()


def same(first, second):
    with open(first, "rb") as one, open(second, "rb") as two:
        return one.read() == two.read()


def merge(staging, out):
    os.makedirs(out, exist_ok=True)
    wanted = set()
    for folder, _, names in os.walk(staging):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), staging)
            wanted.add(relative)
            target = os.path.join(out, relative)
            if os.path.exists(target) and same(os.path.join(folder, name), target):
                continue
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(os.path.join(folder, name), target)
            os.utime(target)
    for folder, _, names in os.walk(out):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), out)
            if relative not in wanted and relative != ".content":
                os.remove(os.path.join(folder, name))


def moved(path, prefix):
    if isinstance(path, str) and path.split("/")[0] in TREES:
        return f"{prefix}/{path}"
    return path


def rewrite(value, prefix):
    if isinstance(value, list):
        return [rewrite(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: rewrite(item, prefix) if key in ("files", "inc", "data", "model") else item
                for key, item in value.items()}
    return moved(value, prefix)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--patches", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    prefix = os.path.relpath(out, root)
    if prefix.startswith(".."):
        fail(f"{out} lies outside {root}: design.json paths count from the project root")
    stamp = os.path.join(out, ".content")
    key = content_key(root, args.patches)
    if os.path.exists(stamp) and open(stamp).read().strip() == key:
        print(f"late-rtl: {prefix} is up to date")
        return

    # The copy is made beside the output and then merged into it, so that
    # files whose content is unchanged keep their dates and synthesis does
    # not run again for them
    staging = out + ".new"
    if os.path.exists(staging):
        shutil.rmtree(staging)
    os.makedirs(staging)
    for tree in TREES:
        shutil.copytree(os.path.join(root, tree), os.path.join(staging, tree))

    # Patches
    applied = []
    for patch in PATCHES:
        path = os.path.join(args.patches, patch)
        if not os.path.exists(path):
            print(f"late-rtl: no {path}, skipped")
            continue
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", staging, "-i", path], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{path} does not apply (patch exit {result.returncode})")
        applied.append(patch)

    # Design description
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    for field in ("files", "inc", "model"):
        if field in design:
            design[field] = rewrite(design[field], prefix)
    if "bench" in design:
        design["bench"] = rewrite(design["bench"], prefix)
    with open(os.path.join(staging, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    merge(staging, out)
    shutil.rmtree(staging)

    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"late-rtl: {prefix} written, patches applied: {' '.join(applied) or 'none'}")


if __name__ == "__main__":
    main()
