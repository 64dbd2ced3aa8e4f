#!/usr/bin/env python3
"""Rebuild a release's final database from its commit in this checkout's history."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("commit", help="the release commit")
parser.add_argument("--folder", required=True, help="folder that receives the release's sources and build")
parser.add_argument("--threads", default="8", help="threads of every stage")
parser.add_argument("--expect", nargs="*", default=[], metavar="FILE=SHA256",
                    help="digest that a file of the final database must have, such as the released one's")
args = parser.parse_args()

# The commit must be in this checkout's history, since a base from elsewhere is not the released one.
found = subprocess.run(["git", "cat-file", "-e", f"{args.commit}^{{commit}}"], capture_output=True)
if found.returncode != 0:
    sys.exit(f"build_base: commit {args.commit} is not in this checkout's history")
full = subprocess.run(["git", "rev-parse", args.commit], capture_output=True, text=True, check=True).stdout.strip()

# Sources
# A stamp names the commit that the folder holds, so a second call keeps the build and its stage stamps.
source = os.path.join(args.folder, "src")
marker = os.path.join(source, ".commit")
held = open(marker).read().strip() if os.path.isfile(marker) else None
if held != full:
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    archive = subprocess.Popen(["git", "archive", full], stdout=subprocess.PIPE)
    subprocess.run(["tar", "-x", "-C", source], stdin=archive.stdout, check=True)
    if archive.wait() != 0:
        sys.exit(f"build_base: git archive {full} failed")
    with open(marker, "w") as handle:
        handle.write(full + "\n")

# Flow through the final database, with the release's own Makefile and scripts
# The release's make reads only its own settings: nothing of this checkout's make reaches it through the environment.
environment = {name: os.environ[name] for name in ("PATH", "HOME", "LANG", "TMPDIR") if name in os.environ}
result = subprocess.run(["make", "-C", source, "finish", f"THREADS={args.threads}"], env=environment)
if result.returncode != 0:
    sys.exit(f"build_base: the flow of {full} failed")

# Digests of the netlist and DEF, so that a run record can show which database it started from
database = os.path.join(source, "build", "nbr_table")
lines = [f"commit {full}", f"threads {args.threads}"]
digests = {}
for name in ("final.v", "final.def", "final.odb", "final.gds"):
    digest = hashlib.sha256()
    with open(os.path.join(database, name), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    digests[name] = digest.hexdigest()
    lines.append(f"{digests[name]}  {name}")
print("\n".join(lines))

# A rebuild that differs from the released database is not its base, and the digests file is not written for it.
misses = []
for expected in args.expect:
    name, value = expected.split("=", 1)
    if digests.get(name) != value:
        misses.append(f"{name} has digest {digests.get(name)}, the release's is {value}")
if misses:
    sys.exit("build_base: the rebuilt database is not the release's: " + "; ".join(misses))
with open(os.path.join(args.folder, "digests.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
