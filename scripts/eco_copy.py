#!/usr/bin/env python3
# Patched copy of the sources for an ECO

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

TREES = ["rtl", "tb", "model", "tests"]
TOP_DESIGNS = ["design.json", "design_la2.json", "design_fast.json"]


def fail(message):
    print(f"eco: {message}")
    sys.exit(1)


def in_copy(path, prefix):
    first = Path(path).parts[0] if Path(path).parts else ""
    return f"{prefix}/{path}" if first in TREES else path


def apply_patch(patch, root):
    # Refuse fuzz, offsets and rejects, so that a patch applies exactly where it was made
    command = ["patch", "-p1", "--fuzz=0", "--forward", "--batch", "--no-backup-if-mismatch",
               "--reject-file=-", "-d", str(root), "-i", str(patch.resolve())]
    result = subprocess.run(command, capture_output=True, text=True)
    text = result.stdout + result.stderr
    for line in text.splitlines():
        print(f"eco: {patch.name}: {line}")
    if result.returncode != 0:
        fail(f"{patch} does not apply cleanly (patch exited with {result.returncode})")
    for word in ("offset", "fuzz", "FAILED", "Reversed", "malformed"):
        if word in text:
            fail(f"{patch} does not apply cleanly ({word})")


def rewrite_design(source, target, prefix):
    description = json.loads(source.read_text())
    description["files"] = [in_copy(name, prefix) for name in description["files"]]
    description["inc"] = [in_copy(name, prefix) for name in description.get("inc", [])]
    if description.get("model"):
        description["model"] = in_copy(description["model"], prefix)
    bench = description.get("bench")
    if bench:
        bench["files"] = [in_copy(name, prefix) for name in bench["files"]]
        bench["inc"] = [in_copy(name, prefix) for name in bench.get("inc", [])]
        bench["data"] = [in_copy(name, prefix) for name in bench.get("data", [])]
        runs = []
        for plusargs in bench["plusargs"]:
            words = []
            for word in plusargs.split():
                if word.startswith("+cases="):
                    word = "+cases=" + in_copy(word[len("+cases="):], prefix)
                words.append(word)
            runs.append(" ".join(words))
        bench["plusargs"] = runs
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(json.dumps(description, indent=2) + "\n")
    print(f"eco: wrote {target}")


# Every design description of the project, so that each configuration can run on the copy
def find_designs(root):
    partitions = sorted(path.relative_to(root).as_posix() for path in (root / "designs").glob("*.json"))
    if not partitions:
        fail(f"no design descriptions in {root / 'designs'}")
    designs = TOP_DESIGNS + partitions
    for design in designs:
        if not (root / design).is_file():
            fail(f"no {design} in {root}")
    return designs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="folder of the ECO's patches")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--root", default=".", help="tree to copy")
    args = parser.parse_args()

    eco = Path(args.eco)
    out = Path(args.out)
    root = Path(args.root)
    patches = sorted(eco.glob("*.patch"))
    if not patches:
        fail(f"no patches in {eco}")
    designs = find_designs(root)

    # Make the copy beside the old one, which stays in place while it equals the new one
    # Sign-off runs and benches of other configurations may be reading the old copy, so it is
    # replaced only when a patch or a source changed.
    staging = out.parent / f".{out.name}.new.{os.getpid()}"
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir(parents=True)
    for tree in TREES:
        if not (root / tree).is_dir():
            fail(f"no {tree} folder in {root}")
        shutil.copytree(root / tree, staging / tree)
    for design in designs:
        (staging / design).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(root / design, staging / design)

    # Apply every patch, in name order
    for patch in patches:
        print(f"eco: applying {patch}")
        apply_patch(patch, staging)

    # Point the design descriptions at the copy
    for design in designs:
        rewrite_design(staging / design, staging / design, args.out.rstrip("/"))

    if out.exists() and same_tree(staging, out):
        shutil.rmtree(staging)
        print(f"eco: {len(patches)} patches applied; {out} already holds exactly this copy")
        return
    if out.exists():
        shutil.rmtree(out)
    try:
        staging.rename(out)
    except OSError:
        # Another make of the same copy placed it first
        if not (out.exists() and same_tree(staging, out)):
            raise
        shutil.rmtree(staging)
    print(f"eco: {len(patches)} patches applied to {out}")


def same_tree(first, second):
    def files(folder):
        return {path.relative_to(folder): path.read_bytes() for path in sorted(folder.rglob("*")) if path.is_file()}
    return files(first) == files(second)


if __name__ == "__main__":
    main()
