#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off files with their sha256, commit and run.")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--run", action="append", default=[], metavar="FOLDER=RUN",
                        help="run that the files of a subfolder come from")
    parser.add_argument("--out", default="MANIFEST.tsv", help="file name inside the folder")
    args = parser.parse_args()

    runs = {}
    for entry in args.run:
        folder, separator, run = entry.partition("=")
        if not separator or not folder or not run:
            sys.exit(f"handoff_manifest: --run {entry!r} is not FOLDER=RUN")
        runs[folder] = run

    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain").strip():
        commit += "-dirty"

    files = sorted(path for path in args.folder.rglob("*") if path.is_file() and path.name != args.out)
    if not files:
        sys.exit(f"handoff_manifest: {args.folder} holds no file")

    rows = ["file\tsha256\tcommit\trun"]
    for path in files:
        relative = path.relative_to(args.folder)
        folders = [folder for folder in runs if Path(folder) in relative.parents]
        if folders:
            run = runs[max(folders, key=lambda folder: len(Path(folder).parts))]
        elif relative.parent == Path("."):
            run = " ".join(runs[folder] for folder in sorted(runs)) or "-"
        else:
            # A file beside the levels, such as the cell check, serves the levels of its own configuration
            configuration = relative.parts[0] if any(Path(folder).parts[0] == relative.parts[0] for folder in runs) \
                else "."
            run = " ".join(runs[folder] for folder in sorted(runs) if str(Path(folder).parent) == configuration) or "-"
        rows.append(f"{relative}\t{digest(path)}\t{commit}\t{run}")
    missing = [folder for folder in runs if not (args.folder / folder).is_dir()]
    if missing:
        sys.exit(f"handoff_manifest: no folder {', '.join(missing)} in {args.folder}")

    (args.folder / args.out).write_text("\n".join(rows) + "\n")
    print(f"handoff_manifest: {len(files)} files, commit {commit}")


if __name__ == "__main__":
    main()
