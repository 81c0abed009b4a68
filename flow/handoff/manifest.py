#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, type=pathlib.Path)
parser.add_argument("--level", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--root", required=True, type=pathlib.Path)
parser.add_argument("--signoff", required=True, help="the sign-off folder whose extraction was delivered")
args = parser.parse_args()

# Name the commit, marked dirty when the tree differs from it
commit = subprocess.run(["git", "-C", str(args.root), "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "-C", str(args.root), "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True, check=True).stdout.strip()
if changes:
    commit += "-dirty"

# Hash every delivered file
files = []
for path in sorted(args.folder.iterdir()):
    if path.name in ("manifest.json", "SHA256SUMS") or not path.is_file():
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    files.append({"name": path.name, "bytes": path.stat().st_size, "sha256": digest.hexdigest()})
if not files:
    print(f"handoff: FAIL {args.folder} holds no files")
    sys.exit(1)

# Write the list twice, once for people and once for sha256sum -c
manifest = {"level": args.level, "run": args.run, "commit": commit, "signoff": args.signoff, "files": files}
(args.folder / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
(args.folder / "SHA256SUMS").write_text("".join(f"{entry['sha256']}  {entry['name']}\n" for entry in files))
print(f"handoff: {args.level} manifest of {len(files)} files, run {args.run}, commit {commit}")
