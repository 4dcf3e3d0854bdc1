#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"handoff_manifest: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, type=Path)
parser.add_argument("--design", required=True)
parser.add_argument("--config", required=True, type=Path)
parser.add_argument("--files", required=True, help="the views that the folder must hold, and nothing else")
arguments = parser.parse_args()

# FOLDER AGAINST THE LIST
expected = sorted(arguments.files.split())
if not expected:
    fail("no views given")
present = sorted(path.name for path in arguments.folder.iterdir() if path.name != "MANIFEST") \
    if arguments.folder.is_dir() else []
missing = sorted(set(expected) - set(present))
extra = sorted(set(present) - set(expected))
if missing or extra:
    fail(f"{arguments.folder}: missing {missing or 'none'}, not in the list {extra or 'none'}")
if not arguments.config.is_file():
    fail(f"no sign-off configuration {arguments.config}")

# SOURCE
commit = git("rev-parse", "HEAD").strip()
changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
state = "clean" if not changed else f"with uncommitted changes in {len(changed)} files"

lines = [
    f"# Hand-off manifest of {arguments.design}, written by scripts/handoff_manifest.py (make handoff)",
    f"design        {arguments.design}",
    f"commit        {commit} ({state})",
    f"configuration {arguments.config} sha256 {sha256(arguments.config)}",
    "",
    f"{'view':<36} {'bytes':>12}  sha256",
]
for name in expected:
    path = arguments.folder / name
    lines.append(f"{name:<36} {path.stat().st_size:>12}  {sha256(path)}")

(arguments.folder / "MANIFEST").write_text("\n".join(lines) + "\n")
print(f"handoff_manifest: {arguments.folder}/MANIFEST lists {len(expected)} views of commit {commit[:10]} ({state})")
