# Control outputs after reset, four-state

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

NAME = "reset-x"
CONTROLS = ("meta_ready", "rsp_valid", "host_fetch_req_valid", "host_cmd_valid", "host_wb_valid", "db_ready")


class CheckError(Exception):
    pass


def say(message):
    print(f"{NAME}: {message}", flush=True)


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/")
    parser.add_argument("--macros", default="macros")
    parser.add_argument("--out", default="build/checks/reset_x")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    with open(args.design) as handle:
        design = json.load(handle)

    # Take the RTL files in design.json's order from the chosen folder
    sources = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            raise CheckError(f"{path} in {args.design} is not under rtl/")
        source = os.path.join(args.rtl, path[len("rtl/"):])
        if not os.path.isfile(source):
            raise CheckError(f"no {source}")
        sources.append(source)
    macros = sorted(glob.glob(os.path.join(args.macros, "*.v")))
    if not macros:
        raise CheckError(f"no macro models in {args.macros}")
    say(f"{len(sources)} RTL files from {args.rtl}, {len(macros)} macro models")

    # Elaborate the RTL into one Verilog module. Icarus cannot elaborate every
    # SystemVerilog form in rtl/ (a loop index on the outer dimension of a
    # packed array in always_comb), so Yosys's read_slang elaborates it first.
    # Every if and case then becomes a ?: whose unknown select gives X, which
    # is more pessimistic than the RTL's own four-state behaviour.
    os.makedirs(args.out, exist_ok=True)
    clock_gate = os.path.join(here, "clock_gate_model.v")
    elaborated = os.path.join(args.out, "kingklip_rxq_elaborated.v")
    script = (f"read_verilog -lib {clock_gate} {' '.join(macros)}; "
              f"read_slang {' '.join(sources)} --top {design['top']}; "
              f"hierarchy -check -top {design['top']}; bwmuxmap; write_verilog -noattr {elaborated}")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.out, "elaborate.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(elaborated):
        raise CheckError(f"Yosys could not elaborate the RTL: {(result.stdout + result.stderr).strip()[-600:]}")
    say(f"elaborated by read_slang into {elaborated}")

    # Compile
    image = os.path.join(args.out, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb",
               os.path.join(here, "reset_x_tb.sv"), clock_gate, elaborated] + macros
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.out, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"Icarus could not compile the elaborated RTL: {(result.stdout + result.stderr).strip()[-600:]}")
    say("compiled with Icarus")

    # Simulate
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {args.timeout} s")
    log_path = os.path.join(args.out, "simulation.log")
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    outcomes = {}
    finished = False
    for line in result.stdout.splitlines():
        match = re.match(r"^output (\w+): (.*)$", line)
        if match:
            outcomes[match.group(1)] = match.group(2)
            say(line)
        elif line == "reset_x_tb: done":
            finished = True
        elif line.startswith("reset_x_tb: "):
            say(line[len("reset_x_tb: "):])
        elif re.match(r"^\S+:\d+: \$finish called", line) or not line.strip():
            continue
        else:
            raise CheckError(f"unread simulation line: {line.strip()}")
    if result.returncode != 0 or not finished:
        raise CheckError(f"the simulation did not finish (status {result.returncode}); see {log_path}")

    # Judge every control output
    errors = []
    for name in CONTROLS:
        outcome = outcomes.get(name)
        if outcome is None:
            errors.append(f"{name}: not reported by the testbench")
        elif not outcome.startswith("known"):
            errors.append(f"{name}: {outcome}")
    if set(outcomes) - set(CONTROLS):
        errors.append(f"outputs reported but not listed here: {', '.join(sorted(set(outcomes) - set(CONTROLS)))}")
    if errors:
        for error in errors:
            say(f"error: {error}")
        say(f"FAIL, {len(errors)} of {len(CONTROLS)} control outputs unknown after reset")
        return 1
    say(f"PASS, all {len(CONTROLS)} control outputs known after both resets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL, the check crashed: {type(error).__name__}: {error}")
        sys.exit(1)
