#!/usr/bin/env python3
"""Run a flow stage unless the hash of its inputs, settings and command matches its stamp."""
import argparse
import hashlib
import os
import pty
import subprocess
import sys
import time


def digest(files, settings, command):
    hasher = hashlib.sha256()
    for path in files:
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    for name in settings:
        hasher.update(f"{name}={os.environ.get(name, '')}\0".encode())
    hasher.update("\0".join(command).encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stage.py: give the command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing input {' '.join(missing)}")

    flow_dir = os.environ.get("FLOW_DIR", "build/flow")
    stamp = os.path.join(flow_dir, "stamps", args.name)
    log = os.path.join(flow_dir, "logs", args.name + ".log")
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    os.makedirs(os.path.dirname(log), exist_ok=True)

    key = digest(sorted(set(args.inputs)), args.settings, command)
    outputs_there = all(os.path.exists(path) for path in args.outputs)
    if outputs_there and os.path.isfile(stamp) and open(stamp).read().split()[0] == key:
        print(f"{args.name}: up to date")
        return

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{args.name}: running, log in {log}", flush=True)
    start = time.time()
    # The tools buffer their output into a pipe, so they write to a
    # pseudo-terminal and the log follows the run as it goes.
    leader, follower = pty.openpty()
    with open(log, "wb") as handle:
        process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=follower, stderr=follower)
        os.close(follower)
        while True:
            try:
                chunk = os.read(leader, 65536)
            except OSError:
                break
            if not chunk:
                break
            handle.write(chunk.replace(b"\r\n", b"\n"))
            handle.flush()
        status = process.wait()
        os.close(leader)
    seconds = time.time() - start
    if status != 0:
        tail = open(log).read().splitlines()[-30:]
        print("\n".join(tail))
        sys.exit(f"{args.name}: failed with status {status} after {seconds:.0f} s, see {log}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{args.name}: did not write {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(f"{key} {seconds:.1f}\n")
    print(f"{args.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
