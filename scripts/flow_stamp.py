#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its settings changed since its last good run.

Usage: flow_stamp.py STAMP [--inputs ...] [--settings ...] [--outputs ...] [--log FILE] -- COMMAND ...
"""

import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("stamp", help="file that keeps the digest of the last good run")
parser.add_argument("--inputs", nargs="*", default=[], help="files that the stage reads")
parser.add_argument("--settings", nargs="*", default=[], help="NAME=VALUE settings that the stage reads")
parser.add_argument("--outputs", nargs="*", default=[], help="files that the stage must leave")
parser.add_argument("--log", help="file that receives the stage's output as well")
if "--" not in sys.argv:
    sys.exit("flow_stamp: give the command after --")
split = sys.argv.index("--")
args = parser.parse_args(sys.argv[1:split])
command = sys.argv[split + 1:]
if not command:
    sys.exit("flow_stamp: no command given")

digest = hashlib.sha256()
for path in args.inputs:
    if not os.path.isfile(path):
        sys.exit(f"flow_stamp: input {path} does not exist")
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
for setting in args.settings:
    digest.update(setting.encode() + b"\0")
digest.update("\0".join(command).encode())
current = digest.hexdigest()

stage = os.path.basename(args.stamp)
previous = None
if os.path.isfile(args.stamp):
    with open(args.stamp) as handle:
        previous = handle.read().strip()
if previous == current and all(os.path.isfile(path) for path in args.outputs):
    print(f"{stage}: up to date")
    sys.exit(0)

# A failed or interrupted run leaves no stamp, so the stage runs again next time.
if os.path.exists(args.stamp):
    os.remove(args.stamp)
os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
log = None
if args.log:
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    log = open(args.log, "w")
process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
for line in process.stdout:
    sys.stdout.buffer.write(line)
    sys.stdout.flush()
    if log:
        log.write(line.decode(errors="replace"))
code = process.wait()
if log:
    log.close()
if code != 0:
    sys.exit(f"{stage}: failed with exit code {code}" + (f", see {args.log}" if args.log else ""))

missing = [path for path in args.outputs if not os.path.isfile(path)]
if missing:
    sys.exit(f"{stage}: did not write {', '.join(missing)}")
with open(args.stamp, "w") as handle:
    handle.write(current + "\n")
