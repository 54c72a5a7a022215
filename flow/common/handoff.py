#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# handoff.py: input check and manifest of the hand-off views (make handoff, flow/handoff.mk)
# --------------------------------------------------------------------------------------------------

# Usage:
#   handoff.py inputs --run RUN FILE...
#     fails unless RUN names the run and every FILE is there and holds something
#   handoff.py manifest --level NAME --run RUN --folder DIR [--input FILE]... \
#       [--view FILE SOURCE]...
#     checks that the folder holds exactly the views named, each one there, not empty and of its
#     kind, and writes DIR/manifest.txt: each view with its size, SHA-256, the run and its source,
#     and each input with its size and SHA-256, under the git commit of the working tree
#
# Exit status 1 on any missing, empty or foreign file; nothing is skipped.

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

MANIFEST = "manifest.txt"


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def require_run(run):
    if not run or re.search(r"\s", run):
        fail("name the run without spaces, as in make handoff HANDOFF_RUN=final-8")


def require_file(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")
    if os.path.getsize(path) == 0:
        fail(f"empty {what} {path}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# --------------------------------------------------------------------------------------------------
# Kinds of view
# --------------------------------------------------------------------------------------------------

# A view that exists but does not hold its level is as bad as a missing one. Each kind is known by
# a mark that its writer always puts in: the GDS header record, the LEF macro, the Liberty cell,
# the Verilog module, the SPEF design and the SDC's design and clock.

def read_head(path, size):
    with open(path, "rb") as handle:
        return handle.read(size)


def text_matches(path, pattern):
    expression = re.compile(pattern.encode(), re.MULTILINE)
    tail = b""
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            if expression.search(tail + block):
                return True
            tail = block[-4096:]
    return False


def check_kind(path, level):
    name = os.path.basename(path)
    if name.endswith(".gds"):
        ok = read_head(path, 4) == b"\x00\x06\x00\x02"
        mark = "a GDS header record"
    elif name.endswith(".lef"):
        ok = text_matches(path, rf"^MACRO {level}\s*$")
        mark = f"MACRO {level}"
    elif name.endswith(".lib"):
        ok = text_matches(path, rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)")
        mark = f"cell ({level})"
    elif name.endswith(".v"):
        ok = text_matches(path, rf"^module {level}\b")
        mark = f"module {level}"
    elif name.endswith(".spef"):
        ok = f'*DESIGN "{level}"'.encode() in read_head(path, 4096)
        mark = f'*DESIGN "{level}"'
    elif name.endswith(".sdc"):
        ok = text_matches(path, rf"^current_design {level}$") and \
            text_matches(path, r"^create_clock ")
        mark = f"current_design {level} and create_clock"
    else:
        fail(f"no known kind for the view {path}")
    if not ok:
        fail(f"the view {path} holds no {mark}")


# --------------------------------------------------------------------------------------------------
# Provenance
# --------------------------------------------------------------------------------------------------

def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(arguments)} failed: {error}")
    return result.stdout


def commit_state():
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    if changed:
        tree = f"{len(changed)} paths changed or added against the commit"
    else:
        tree = "clean"
    return commit, tree


# --------------------------------------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------------------------------------

def command_inputs(arguments):
    require_run(arguments.run)
    for path in arguments.files:
        require_file(path, "input")
    print(f"handoff: {len(arguments.files)} inputs present for run {arguments.run}")


def command_manifest(arguments):
    require_run(arguments.run)
    folder = arguments.folder
    if not os.path.isdir(folder):
        fail(f"missing folder {folder}")

    views = arguments.view or []
    names = [os.path.basename(path) for path, _ in views]
    for path, _ in views:
        if os.path.dirname(os.path.abspath(path)) != os.path.abspath(folder):
            fail(f"the view {path} is not in {folder}")
    foreign = sorted(set(os.listdir(folder)) - set(names) - {MANIFEST})
    if foreign:
        fail(f"{folder} holds files that are no view of this hand-off: {' '.join(foreign)}")

    for path, _ in views:
        require_file(path, "view")
        check_kind(path, arguments.level)
    inputs = arguments.input or []
    for path in inputs:
        require_file(path, "input")

    commit, tree = commit_state()
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")

    lines = [
        f"# {MANIFEST}: hand-off views of {arguments.level}",
        "",
        f"level    {arguments.level}",
        f"run      {arguments.run}",
        f"commit   {commit}",
        f"tree     {tree}",
        f"written  {written}",
        "",
        "# view, bytes, SHA-256, run, source",
    ]
    width = max(len(name) for name in names)
    for (path, source), name in zip(views, names):
        size = os.path.getsize(path)
        lines.append(f"{name:<{width}}  {size:>10}  {sha256(path)}  {arguments.run}  {source}")
    lines.append("")
    lines.append("# input, bytes, SHA-256")
    for path in inputs:
        lines.append(f"{path}  {os.path.getsize(path)}  {sha256(path)}")

    target = os.path.join(folder, MANIFEST)
    with open(target + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(target + ".tmp", target)
    print(f"handoff: {target} lists {len(views)} views of {arguments.level}"
          f" for run {arguments.run}")


def main():
    parser = argparse.ArgumentParser(description="hand-off input check and manifest")
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("inputs")
    inputs.add_argument("--run", default="")
    inputs.add_argument("files", nargs="+")

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--level", required=True)
    manifest.add_argument("--run", default="")
    manifest.add_argument("--folder", required=True)
    manifest.add_argument("--input", action="append")
    manifest.add_argument("--view", nargs=2, action="append", metavar=("FILE", "SOURCE"))

    arguments = parser.parse_args()
    if arguments.command == "inputs":
        command_inputs(arguments)
    else:
        command_manifest(arguments)


if __name__ == "__main__":
    main()
