#!/usr/bin/env python3
"""Sources and runs of the lockstep bench: a release's RTL and the current RTL side by side."""
import argparse
import json
import os
import re
import subprocess
import sys

MODELS = ["sim/fakeram_256x64.v", "sim/fakeregfile_64x64.v", "sim/ICGx1_ASAP7_75t_R.v"]
WRAPPER = "tests/lockstep/nbr_table_lockstep.sv"
DECLARATION = re.compile(r"^\s*(?:module|package)\s+(\w+)", re.M)


def git_show(release, path):
    shown = subprocess.run(["git", "show", f"{release}:{path}"], capture_output=True, text=True)
    if shown.returncode != 0:
        sys.exit(f"lockstep_prepare: {release}:{path}: {shown.stderr.strip()}")
    return shown.stdout


def rename(texts, names, prefix):
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    return {path: pattern.sub(lambda match: prefix + match.group(1), text) for path, text in texts.items()}


def read(path):
    with open(path) as handle:
        return handle.read()


def write(folder, texts):
    paths = []
    for path, text in texts.items():
        paths.append(os.path.join(folder, path))
        os.makedirs(os.path.dirname(paths[-1]), exist_ok=True)
        with open(paths[-1], "w") as handle:
            handle.write(text)
    return paths


def patched(texts, patch, folder):
    write(folder, texts)
    with open(patch) as handle:
        if subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", folder], stdin=handle).returncode:
            sys.exit(f"lockstep_prepare: {patch} does not apply")
    return {path: read(os.path.join(folder, path)) for path in texts}


def main():
    parser = argparse.ArgumentParser(description="Write the lockstep bench's sources and run list.")
    parser.add_argument("--release", required=True, help="commit of the reference RTL")
    parser.add_argument("--build", default="build/lockstep", help="work folder")
    parser.add_argument("--patch", help="patch applied to the current RTL, with patch -p1")
    parser.add_argument("--reference-patch", help="patch applied to the reference RTL, with patch -p1")
    args = parser.parse_args()

    design = json.loads(read("design.json"))
    top = design["top"]
    files = json.loads(git_show(args.release, "design.json"))["files"]
    reference = {path: git_show(args.release, path) for path in files}
    if args.reference_patch:
        reference = patched(reference, args.reference_patch, os.path.join(args.build, "reference_patched"))
    declared = {name for text in reference.values() for name in DECLARATION.findall(text)}
    reference_paths = write(os.path.join(args.build, "reference"), rename(reference, sorted(declared), "reference_"))

    current_folder = os.path.join(args.build, "current")
    current = {path: read(path) for path in design["files"]}
    write(current_folder, current)
    if args.patch:
        with open(args.patch) as handle:
            if subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", current_folder], stdin=handle).returncode:
                sys.exit(f"lockstep_prepare: {args.patch} does not apply")
        current = {path: read(os.path.join(current_folder, path)) for path in current}
    if top not in {name for text in current.values() for name in DECLARATION.findall(text)}:
        sys.exit(f"lockstep_prepare: no module {top} in the current RTL")
    current_paths = write(current_folder, rename(current, [top], "current_"))

    with open(os.path.join(args.build, "sources.f"), "w") as handle:
        handle.write("\n".join(MODELS + reference_paths + current_paths + [WRAPPER] + design["bench"]["files"]) + "\n")
    # A run is named by its plusargs' values, "+test=random +seed=1" as random_1.
    with open(os.path.join(args.build, "runs.txt"), "w") as handle:
        for plusargs in design["bench"]["plusargs"]:
            name = "_".join(word.split("=", 1)[-1] for word in plusargs.split())
            handle.write(f"{name} {plusargs}\n")
    mended = f" with {args.reference_patch}" if args.reference_patch else ""
    print(f"lockstep_prepare: {args.release}'s RTL{mended} as reference_*, {top} as current_{top}")


if __name__ == "__main__":
    main()
