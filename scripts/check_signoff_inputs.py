#!/usr/bin/env python3
# ============================================================================
# check_signoff_inputs.py
# Build files that each sign-off step reads, made earlier
# ============================================================================
"""Fails where a step of the sign-off script reads a build file that no make
target of an earlier step makes. Reads make's rule database (make -pq, which
runs no recipe), the steps of the script and the sign-off configurations."""

import argparse
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Producer of each kind of build file: (pattern, target); {1}, {2} take the
# pattern's groups, and a level's short name replaces {level}
PRODUCERS = [
    (r"build/platform/.*", "platform"),
    (r"build/synth/vbf_partition/netlist\.v", "synth-partition"),
    (r"build/synth/vbf_top/netlist\.v", "synth-top"),
    (r"build/synth/vbf_top_base/netlist\.v", "synth-top-base"),
    (r"build/synth/vbf_sky130/netlist\.v", "synth-sky130"),
    (r"build/pnr/vbf_partition/views/.*", "views-partition"),
    (r"build/pnr/vbf_partition/views-grt/.*", "views-partition-top"),
    (r"build/pnr/(vbf_partition|vbf_top)/reports/scan_chains\.txt", "place-{level}"),
    (r"build/pnr/(vbf_partition|vbf_top)/(\w+)\.(odb|gds|v|spef|sdc)", "{2}-{level}"),
    (r"build/handoff/package/.*", "handoff"),
]
LEVELS = {"vbf_partition": "partition", "vbf_top": "top"}


def fail(message):
    print(f"signoff-inputs: {message}", file=sys.stderr)
    sys.exit(1)


def make_database():
    result = subprocess.run(
        ["make", "-pq", "--no-print-directory", "-f", "Makefile", "signoff-inputs-none"],
        cwd=ROOT, capture_output=True, text=True)
    if "# Make data base" not in result.stdout:
        fail(f"make printed no rule database: {result.stderr.strip()}")
    rules = {}
    variables = {}
    in_files = False
    not_target = False
    for line in result.stdout.splitlines():
        if line.startswith("# Files"):
            in_files = True
            continue
        if line.startswith("# Not a target"):
            not_target = True
            continue
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*) :?= (.*)$", line)
        if match and not in_files:
            variables[match.group(1)] = match.group(2)
            continue
        match = re.match(r"^([^#\s][^:=]*?):(?!=)\s*(.*)$", line)
        if in_files and match and not line.startswith("\t"):
            if not not_target:
                for target in match.group(1).split():
                    rules.setdefault(target, set()).update(match.group(2).split())
            not_target = False
    for needed in ("signoff-inputs", "layout", "handoff"):
        if needed not in rules:
            fail(f"make's database has no rule for {needed}")
    return rules, variables


def closure(rules, targets):
    made = set()
    stack = list(targets)
    while stack:
        target = stack.pop()
        if target in made:
            continue
        if target not in rules:
            fail(f"make has no target {target}")
        made.add(target)
        stack.extend(name for name in rules[target] if name in rules)
    return made


def build_paths(value):
    if isinstance(value, str):
        if value.startswith("build/"):
            yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from build_paths(item)
    elif isinstance(value, list):
        for item in value:
            yield from build_paths(item)


def config_paths(path):
    if not path.is_file():
        fail(f"no sign-off configuration {path}")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    paths = list(build_paths(config))
    include = config.get("include")
    if include:
        paths += config_paths(ROOT / include)
    return paths


def producer(path, rules):
    for pattern, target in PRODUCERS:
        match = re.fullmatch(pattern, path)
        if not match:
            continue
        groups = match.groups()
        name = target
        if groups:
            name = name.replace("{level}", LEVELS[groups[0]])
            for number, group in enumerate(groups, 1):
                name = name.replace(f"{{{number}}}", group)
        if name not in rules:
            fail(f"{path}: its producer {name} is no make target")
        return name
    fail(f"{path}: no known producer of this build file")


def steps(script):
    """Each step of the script as (name, command words); a line that starts
    with 'check' and cannot be read fails."""
    for number, line in enumerate(script.read_text().splitlines(), 1):
        line = line.strip()
        if not line.startswith("check "):
            continue
        words = shlex.split(line)
        if len(words) < 3:
            fail(f"{script}:{number}: cannot read the step '{line}'")
        yield number, words[1], words[2:]


def make_targets(words):
    targets = []
    skip = False
    for word in words[1:]:
        if skip:
            skip = False
        elif word in ("-j", "-C", "-f"):
            skip = True
        elif word.startswith("-") or "=" in word:
            continue
        else:
            targets.append(word)
    return targets or ["synth"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--script", type=Path, default=ROOT / "scripts/signoff.sh")
    args = parser.parse_args()

    rules, variables = make_database()
    build_root = str(ROOT / "build") + "/"
    handoff_inputs = []
    for path in variables.get("HANDOFF_INPUTS", "").split():
        if path.startswith(build_root):
            handoff_inputs.append("build/" + path[len(build_root):])
        elif not (ROOT / path).is_file() and not Path(path).is_file():
            fail(f"handoff input {path} is neither a build file nor a committed one")
    if not handoff_inputs:
        fail("make's database gives no HANDOFF_INPUTS")

    made = set()
    checked = 0
    missing = []
    for number, name, words in steps(args.script):
        needs = []
        if words[:2] == ["signoff", "run"]:
            config = next((word for word in words[2:] if word.endswith(".toml")), None)
            if config is None:
                fail(f"{args.script}:{number}: step {name} names no configuration")
            needs = [(path, config) for path in config_paths(ROOT / config)]
        elif words[0] == "make" and "handoff" in make_targets(words):
            needs = [(path, "make handoff") for path in handoff_inputs]
        elif words[0] != "make":
            fail(f"{args.script}:{number}: step {name} is neither make nor signoff run")
        for path, reader in needs:
            checked += 1
            target = producer(path, rules)
            if target not in made:
                missing.append(f"{path} (read by {reader}, step {name}): {target} runs in no earlier step")
        if words[0] == "make":
            made |= closure(rules, make_targets(words))

    for line in missing:
        print(f"signoff-inputs: {line}", file=sys.stderr)
    if missing:
        sys.exit(1)
    if checked == 0:
        fail("no build file read by any step")
    print(f"signoff-inputs: {checked} build files read by sign-off steps, each made by an earlier step")


if __name__ == "__main__":
    main()
