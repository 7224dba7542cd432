#!/usr/bin/env python3
# ============================================================================
#  stamp.py   Run a flow stage when the content of its inputs changed
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--digest", action="store_true",
                        help="print the digest the stage would be stamped with, and run nothing")
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stamp: no command for stage " + args.stage)

    stamp_dir = os.path.join(args.dir, "stamps")
    log_dir = os.path.join(args.dir, "logs")
    os.makedirs(stamp_dir, exist_ok=True)
    os.makedirs(log_dir, exist_ok=True)
    stamp_path = os.path.join(stamp_dir, args.stage + ".sha256")
    log_path = os.path.join(log_dir, args.stage + ".log")

    # Digest of everything the stage reads. The thread count is left out,
    # since it does not change what a stage writes.
    words = []
    for word in command:
        if words and words[-1] == "-threads":
            words.pop()
        else:
            words.append(word)
    digest = hashlib.sha256()
    digest.update(("command " + " ".join(words) + "\n").encode())
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: {args.stage}: input {path} is missing")
        digest.update(f"file {path} {file_digest(path)}\n".encode())
    for name in args.env:
        digest.update(f"env {name}={os.environ.get(name, '')}\n".encode())
    for stage in args.after:
        upstream = os.path.join(stamp_dir, stage + ".sha256")
        if not os.path.isfile(upstream):
            sys.exit(f"stamp: {args.stage}: stage {stage} has not run")
        with open(upstream) as handle:
            digest.update(f"after {stage} {handle.read().strip()}\n".encode())
    wanted = digest.hexdigest()
    if args.digest:
        print(wanted)
        return 0

    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if os.path.isfile(stamp_path) and outputs_present:
        with open(stamp_path) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.stage:12s} up to date")
                return 0

    # Run
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    print(f"{args.stage:12s} running, log {log_path}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        # A stage of several passes may keep the passes that an earlier run
        # with this same digest finished (STAMP_DIGEST).
        env = dict(os.environ, STAMP_DIGEST=wanted)
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    elapsed = time.time() - start
    if result.returncode != 0:
        with open(log_path, errors="replace") as handle:
            tail = handle.readlines()[-40:]
        sys.stdout.write("".join(tail))
        print(f"{args.stage:12s} FAILED (exit {result.returncode}) after {elapsed:.0f} s")
        return result.returncode or 1
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.stage:12s} FAILED: no {' '.join(missing)}")
        return 1

    with open(stamp_path, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.stage:12s} done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
