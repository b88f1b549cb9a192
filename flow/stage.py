#!/usr/bin/env python3
# Content-stamped flow stage

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern, recursive=True))
        if not matches:
            sys.exit(f"stage: input {pattern} does not exist")
        for match in matches:
            if os.path.isdir(match):
                for root, _dirs, names in sorted(os.walk(match)):
                    files += [os.path.join(root, name) for name in sorted(names)]
            else:
                files.append(match)
    return files


def fingerprint(command, inputs, environment):
    # Leave the thread count out, since it does not change the result's inputs
    words = []
    for word in command:
        if words and words[-1] == "-threads":
            words[-1] = None
            continue
        words.append(word)
    digest = hashlib.sha256()
    digest.update(" ".join(word for word in words if word is not None).encode())
    for name in sorted(environment):
        digest.update(f"{name}={os.environ.get(name, '')}".encode())
    for path in inputs:
        digest.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[], help="variables whose values count as inputs")
    parser.add_argument("--log")
    if "--" not in sys.argv:
        sys.exit("stage: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    stamp = os.path.join(args.stamps, f"{args.name}.sha256")
    inputs = expand(args.inputs)
    current = fingerprint(command, inputs, args.env)

    # Skip when inputs and outputs are unchanged
    if os.path.isfile(stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(stamp) as handle:
            if handle.read().strip() == current:
                print(f"stage {args.name}: up to date")
                return 0

    # Run the stage
    os.makedirs(args.stamps, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {args.name}: running {' '.join(command)}", flush=True)
    start = time.time()
    if args.log:
        os.makedirs(os.path.dirname(args.log), exist_ok=True)
        with open(args.log, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            # Write each line through at once, so that a long stage's log
            # shows its progress while it runs
            for line in process.stdout:
                sys.stdout.write(line)
                sys.stdout.flush()
                log.write(line)
                log.flush()
            status = process.wait()
    else:
        status = subprocess.call(command)
    minutes = (time.time() - start) / 60
    if status != 0:
        print(f"stage {args.name}: FAILED with status {status} after {minutes:.1f} min")
        return 1
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {args.name}: FAILED, no {' '.join(missing)}")
        return 1

    # Stamp the inputs as they were when the stage started
    with open(stamp, "w") as handle:
        handle.write(current + "\n")
    print(f"stage {args.name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
