#!/usr/bin/env python3
"""Writes the patched copy of the RTL and bench for a functional ECO, with its design file."""

import argparse
import filecmp
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the released design file")
    parser.add_argument("--patch", action="append", default=[], help="applied in order with patch -p1")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out)
    design = json.loads(Path(args.design).read_text())

    # copy and patch in a scratch folder, then move over only what changed
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        for folder in ("rtl", "tb"):
            shutil.copytree(root / folder, scratch / folder)
        for patch in args.patch:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                     "-i", str(root / patch)], cwd=scratch, capture_output=True, text=True)
            if result.returncode != 0 or list(scratch.rglob("*.rej")):
                sys.exit(f"eco_copy: {patch} does not apply\n{result.stdout}{result.stderr}")

        written = 0
        for source in sorted(p for p in scratch.rglob("*") if p.is_file()):
            target = out / source.relative_to(scratch)
            if target.exists() and filecmp.cmp(source, target, shallow=False):
                continue
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, target)
            written += 1

    # the design file names the copy's RTL and bench; data, spec and flow stay the released ones
    def moved(path):
        return str(out / path) if path.split("/")[0] in ("rtl", "tb") else path

    design["files"] = [moved(p) for p in design["files"]]
    design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
    text = json.dumps(design, indent=2) + "\n"
    file_list = "\n".join(design["files"]) + "\n"
    for name, content in (("design.json", text), ("rtl.f", file_list)):
        path = out / name
        if not path.exists() or path.read_text() != content:
            path.write_text(content)
            written += 1
    print(f"eco_copy: {out} holds rtl/ and tb/ with {len(args.patch)} patches, {written} files rewritten")


if __name__ == "__main__":
    main()
