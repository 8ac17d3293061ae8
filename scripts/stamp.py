#!/usr/bin/env python3
"""Content stamp of a build stage: rewritten only when the hash of its inputs changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def listed_files(path, root):
    """Files named in a file list, one a line, relative to the root unless absolute."""
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//", "+", "-")):
            name = Path(line)
            names.append(name if name.is_absolute() else root / name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("files", nargs="*", type=Path)
    parser.add_argument("--var", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting of the stage")
    parser.add_argument("--list", action="append", default=[], type=Path,
                        help="a file list: the list and every file in it")
    parser.add_argument("--root", type=Path, default=Path.cwd(),
                        help="folder of the relative names in a list")
    args = parser.parse_intermixed_args()

    lines = []
    for setting in args.var:
        name, _, value = setting.partition("=")
        lines.append(f"var {name} {hashlib.sha256(value.encode()).hexdigest()}")
    files = list(args.files)
    for file_list in args.list:
        files.append(file_list)
        if file_list.is_file():
            files.extend(listed_files(file_list, args.root))
    root = args.root.absolute()
    for path in files:
        if not path.is_file():
            sys.exit(f"stamp: {args.stamp.name}: input {path} is missing")
        # Names inside the project are kept relative, so that a clone elsewhere keeps its stamps.
        name = path.absolute()
        if name.is_relative_to(root):
            name = name.relative_to(root)
        lines.append(f"file {name} {file_hash(path)}")
    text = "\n".join(lines) + "\n"

    old = args.stamp.read_text() if args.stamp.is_file() else ""
    if text == old:
        return
    # Say which inputs changed, so that a rerun can be traced to them.
    old_lines = set(old.splitlines())
    changed = [" ".join(line.split()[:2]) for line in lines if line not in old_lines]
    if not changed:
        changed = ["input removed"]
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    partial = args.stamp.with_name(args.stamp.name + ".new")
    partial.write_text(text)
    partial.replace(args.stamp)
    shown = ", ".join(item.split(" ", 1)[-1] for item in changed[:6])
    more = f" and {len(changed) - 6} more" if len(changed) > 6 else ""
    print(f"stamp: {args.stamp.name}: {'new' if not old else 'changed'}: {shown}{more}")


if __name__ == "__main__":
    main()
