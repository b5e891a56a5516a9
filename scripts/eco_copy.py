#!/usr/bin/env python3
# Patched copy of the sources for an ECO

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

TREES = ["rtl", "tb", "model", "tests"]
DESIGNS = ["designs/arb_port.json", "design.json"]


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
    if "model" in description:
        description["model"] = in_copy(description["model"], prefix)
    bench = description.get("bench")
    if bench:
        bench["files"] = [in_copy(name, prefix) for name in bench["files"]]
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

    # Copy the trees that the patches touch
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for tree in TREES:
        if not (root / tree).is_dir():
            fail(f"no {tree} folder in {root}")
        shutil.copytree(root / tree, out / tree)
    for design in DESIGNS:
        (out / design).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(root / design, out / design)

    # Apply every patch, in name order
    for patch in patches:
        print(f"eco: applying {patch}")
        apply_patch(patch, out)

    # Point the design descriptions at the copy
    for design in DESIGNS:
        rewrite_design(out / design, out / design, args.out.rstrip("/"))
    print(f"eco: {len(patches)} patches applied to {out}")


if __name__ == "__main__":
    main()
