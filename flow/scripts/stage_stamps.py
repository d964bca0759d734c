#!/usr/bin/env python3
"""Keeps a flow's stage results while the content of their inputs is unchanged.

The stock flow judges its stages by file dates, so a fresh checkout would rebuild a kept build folder,
and an edited hook script that the flow does not list would leave stale results in place. This script
reads a stage list, hashes every stage's input files
together with the hash of the stage before it, and compares the hashes with those recorded in the
results folder's stamps.json:

  sync    the first stage whose hash differs, or that has no record or no results, loses its results
          and so does every later stage; the results of the stages before it are dated just now, each stage
          one step after the one before and all results of a stage alike, so that the flow's date
          rules keep them.
  record  writes the hash of every stage whose results are all present.
  current STAGE   exits 0 if STAGE and every stage before it are complete and recorded as current.
  forget STAGE    drops the record of STAGE and every later stage, whose results came from elsewhere.

A stage list has, for each stage in flow order:
  stage NAME FILE...   the results that show the stage has completed, in the results folder
  clear PATTERN...     every result the stage writes (default: the files above)
  input PATTERN...     its inputs, from the project root or absolute; ${NAME} takes a --var value
  value NAME...        --var settings that the stage depends on, hashed by value
A wildcard input pattern that matches no file is an error, so renamed inputs cannot drop out of the
hash; a plain path that is absent is hashed as absent, so the stage reruns once it appears.
"""
import argparse
import glob
import hashlib
import json
import os
import sys
import time


def fail(message):
    print(f"stage_stamps: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_stages(path, variables):
    """Returns [(name, [completion files], [clear patterns], [input patterns])] in file order."""
    stages = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            for name, value in variables.items():
                line = line.replace("${" + name + "}", value)
            if "${" in line:
                fail(f"{path}:{number}: unset variable in '{line}'")
            words = line.split()
            if words[0] == "stage" and len(words) >= 3:
                stages.append((words[1], words[2:], [], []))
            elif words[0] == "clear" and len(words) >= 2 and stages:
                stages[-1][2].extend(words[1:])
            elif words[0] == "input" and len(words) >= 2 and stages:
                stages[-1][3].extend(words[1:])
            elif words[0] == "value" and len(words) >= 2 and stages:
                for name in words[1:]:
                    if name not in variables:
                        fail(f"{path}:{number}: value {name} has no --var")
                    stages[-1][3].append("=" + name + "=" + variables[name])
            else:
                fail(f"{path}:{number}: cannot parse '{line}'")
    if not stages:
        fail(f"{path}: no stages")
    return [(name, done, clear or done, inputs) for name, done, clear, inputs in stages]


def input_files(root, pattern):
    """A plain path that does not exist yet (a view of a block not built) counts as absent; a
    wildcard pattern that matches nothing is an error."""
    path = pattern if os.path.isabs(pattern) else os.path.join(root, pattern)
    if not glob.has_magic(path):
        return [path]
    files = sorted(f for f in glob.glob(path) if os.path.isfile(f))
    if not files:
        fail(f"input pattern '{pattern}' matches no file")
    return files


def stage_hashes(root, stages):
    hashes = {}
    previous = ""
    for name, _, _, inputs in stages:
        digest = hashlib.sha256(previous.encode())
        for pattern in inputs:
            if pattern.startswith("="):
                digest.update(f"{pattern[1:]}\n".encode())
                continue
            for path in input_files(root, pattern):
                if not os.path.isfile(path):
                    content = "absent"
                else:
                    with open(path, "rb") as handle:
                        content = hashlib.sha256(handle.read()).hexdigest()
                shown = os.path.relpath(path, root) if path.startswith(root) else path
                digest.update(f"{shown} {content}\n".encode())
        previous = digest.hexdigest()
        hashes[name] = previous
    return hashes


def complete(results, done):
    return all(os.path.isfile(os.path.join(results, name)) for name in done)


def written(results, patterns):
    found = set()
    for pattern in patterns:
        found.update(f for f in glob.glob(os.path.join(results, pattern)) if os.path.isfile(f))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["sync", "record", "current", "forget"])
    parser.add_argument("stage", nargs="?", help="the stage for current and forget")
    parser.add_argument("--stages", required=True, help="stage list")
    parser.add_argument("--results", required=True, help="the flow's results folder")
    parser.add_argument("--root", default=os.getcwd(), help="project root, for relative input patterns")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE for ${NAME} in the list")
    args = parser.parse_args()

    variables = {}
    for item in args.var:
        if "=" not in item:
            fail(f"--var {item} is not NAME=VALUE")
        name, value = item.split("=", 1)
        variables[name] = value
    root = os.path.abspath(args.root)
    stages = read_stages(args.stages, variables)
    hashes = stage_hashes(root, stages)
    stamp_file = os.path.join(args.results, "stamps.json")
    recorded = {}
    if os.path.exists(stamp_file):
        with open(stamp_file) as handle:
            recorded = json.load(handle)

    names = [name for name, _, _, _ in stages]
    if args.action in ("current", "forget"):
        if args.stage not in names:
            fail(f"{args.action} needs one of the stages {', '.join(names)}, not {args.stage}")
        last = names.index(args.stage)
    if args.action == "current":
        for name, done, _, _ in stages[:last + 1]:
            if not complete(args.results, done) or recorded.get(name) != hashes[name]:
                print(f"stage_stamps: {args.stage} is not current ({name})")
                sys.exit(1)
        print(f"stage_stamps: {args.stage} is current")
        return
    if args.action == "forget":
        for name in names[last:]:
            recorded.pop(name, None)
        with open(stamp_file, "w") as handle:
            json.dump(recorded, handle, indent=1, sort_keys=True)
        return

    if args.action == "record":
        for name, done, _, _ in stages:
            if not complete(args.results, done):
                break
            recorded[name] = hashes[name]
        os.makedirs(args.results, exist_ok=True)
        with open(stamp_file, "w") as handle:
            json.dump(recorded, handle, indent=1, sort_keys=True)
        print(f"stage_stamps: recorded {', '.join(recorded) or 'no stage'}")
        return

    now = time.time()
    tick = 0
    stale = None
    for index, (name, done, clear, _) in enumerate(stages):
        finished = complete(args.results, done)
        if stale is None:
            if finished and recorded.get(name) == hashes[name]:
                # One date for all of a stage's results, since the flow's rules within a stage do not
                # follow the names' order (the netlist depends on clock_period.txt).
                tick += 1
                for path in written(args.results, clear):
                    os.utime(path, (now + tick * 1e-2, now + tick * 1e-2))
                continue
            why = "not complete" if not finished else ("no record" if name not in recorded else "inputs changed")
            stale = index
            print(f"stage_stamps: {name} is stale ({why}); it and later stages are rebuilt")
        for path in written(args.results, clear):
            os.remove(path)
        recorded.pop(name, None)
    if stale is None:
        print("stage_stamps: every stage is current")
    if os.path.isdir(args.results):
        with open(stamp_file, "w") as handle:
            json.dump(recorded, handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
