#!/usr/bin/env python3
"""Build and run the Murphi models with rumur, then check each run's verdict."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent

# model, run name, rule switches to change, expected failure (None = must pass)
RUNS = [
    ("miss_protocol", "specified", {}, None),
    ("miss_protocol", "no_b_wait", {"RULE_REFILL_WAITS_FOR_B": "false"},
     'invariant "no refill while its own write-back waits for B" failed'),
    ("miss_protocol", "b_wait_from_slot", {"RULE_WRITE_BACK_OPEN_FROM_CLAIM": "false"},
     'invariant "no refill while its own write-back waits for B" failed'),
    ("miss_protocol", "valid_clears_late", {"RULE_VALID_CLEARS_AT_CLAIM": "false"},
     "fill overwrites a dirty line"),

    ("lookup_pipeline", "specified", {}, None),
    ("lookup_pipeline", "window_1", {"WINDOW": "1"}, None),
    ("lookup_pipeline", "admitted_before_replay", {"REPLAY_ORDER": "1"}, None),
    ("lookup_pipeline", "window_0", {"WINDOW": "0"},
     "load hit returns a value other than the latest older store"),
    ("lookup_pipeline", "no_claim", {"RULE_CLAIM": "false"},
     "drain into a way that no longer holds its line"),
    ("lookup_pipeline", "no_load_record", {"RULE_LOAD_RECORD": "false"},
     "replayed load returns a value other than the latest older store"),
    ("lookup_pipeline", "no_inherit", {"RULE_INHERIT_BYTES": "false"},
     'invariant "no acknowledged store is lost" failed'),
    ("lookup_pipeline", "lock_no_wait", {"RULE_LOCK_WAITS": "false"},
     'invariant "a waiting store has a fill to come" failed'),
    ("lookup_pipeline", "merge_while_draining", {"RULE_DRAIN_CLOSES": "false"},
     'invariant "no acknowledged store is lost" failed'),
    ("lookup_pipeline", "no_pin", {"RULE_PIN": "false", "REPLAY_ORDER": "1"},
     "replayed load misses"),
    ("lookup_pipeline", "request_before_replay", {"REPLAY_ORDER": "2"},
     'liveness property "pipeline and miss path drain" violated'),
    ("lookup_pipeline", "admit_any_entry", {"RULE_ADMIT_OWN_ENTRY": "false"},
     "load miss finds no load slot"),
]

# the pipeline model idles in its final state, so deadlock is checked by its liveness property
RUMUR_OPTIONS = {
    "miss_protocol": [],
    "lookup_pipeline": ["--deadlock-detection", "off"],
}


def set_constants(source, changes):
    for name, value in changes.items():
        source, count = re.subn(rf"^(\s*{name}:\s*)[^;]+;", rf"\g<1>{value};", source, flags=re.M)
        if count != 1:
            raise SystemExit(f"constant {name} not found exactly once")
    return source


def run(model, name, changes, expected, build, threads, limit):
    stem = f"{model}_{name}"
    source = build / f"{stem}.m"
    source.write_text(set_constants((HERE / f"{model}.m").read_text(), changes))

    verifier = build / stem
    subprocess.run(["rumur", "--quiet", "--threads", str(threads), *RUMUR_OPTIONS[model],
                    "--output", f"{verifier}.c", str(source)], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-pthread", "-o", str(verifier), f"{verifier}.c"], check=True)

    start = time.monotonic()
    try:
        result = subprocess.run([str(verifier)], capture_output=True, text=True, timeout=limit)
        output = result.stdout + result.stderr
        timed_out = False
    except subprocess.TimeoutExpired:
        output = ""
        timed_out = True
    seconds = time.monotonic() - start
    (build / f"{stem}.log").write_text(output)

    states = re.search(r"(\d+) states, (\d+) rules fired", output)
    states = states.group(1) if states else "-"
    found = re.search(r"error trace for the error:\s*\n\s*(.*)", output) \
        or re.search(r"(liveness property .* violated)", output)
    found = found.group(1).strip() if found else None

    if timed_out:
        verdict = "FAIL (time limit)"
    elif expected is None:
        verdict = "pass" if "No error found" in output and result.returncode == 0 else f"FAIL ({found})"
    else:
        verdict = "pass (fails as expected)" if found and expected in found else f"FAIL (got {found})"
    print(f"{model:16} {name:22} {states:>10} {seconds:7.1f} s  {verdict}", flush=True)
    return verdict.startswith("pass")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=HERE.parent.parent / "build" / "murphi")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--time-limit", type=int, default=300)
    parser.add_argument("--only", default="", help="run only names containing this text")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    print(f"{'model':16} {'run':22} {'states':>10} {'time':>9}  verdict")
    passed = True
    for model, name, changes, expected in RUNS:
        if args.only and args.only not in f"{model}_{name}":
            continue
        passed &= run(model, name, changes, expected, args.build, args.threads, args.time_limit)
    print("MODELS PASS" if passed else "MODELS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
