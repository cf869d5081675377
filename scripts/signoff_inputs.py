#!/usr/bin/env python3
"""Digests of what a sign-off run read: the files that its report lists as inputs, its
configuration with every file that it includes, the design JSON and the bench's data files. The list is written in
sha256sum's format, so that `sha256sum -c` compares a later checkout against it."""

import argparse
import hashlib
import json
import os
import sys
import tomllib


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def configuration_files(path, seen):
    """The configuration and its includes, depth first"""
    if path in seen:
        return
    seen.append(path)
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        configuration_files(include, seen)
    if "design" in data:
        seen.append(data["design"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration, from the project's root")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        print(f"SIGNOFF INPUTS FAIL: {args.report} lists no inputs")
        return 1
    if report.get("verdict") != "PASS" or report.get("release") is not True:
        print(f"SIGNOFF INPUTS FAIL: {args.report} is no passing run under --release "
              f"(verdict {report.get('verdict')}, release {report.get('release')})")
        return 1

    entries = {}
    for path, value in inputs.items():
        if not os.path.exists(path):
            print(f"SIGNOFF INPUTS FAIL: {path} is missing")
            return 1
        if digest(path) != value:
            print(f"SIGNOFF INPUTS FAIL: {path} differs from the run's digest")
            return 1
        entries[path] = value
    files = []
    configuration_files(args.config, files)
    with open(files[-1]) as stream:
        design = json.load(stream)
    for folder in design.get("bench", {}).get("data", []):
        for base, _, names in sorted(os.walk(folder)):
            files.extend(os.path.join(base, name) for name in sorted(names))
    for path in files:
        entries[path] = digest(path)

    with open(args.output, "w") as stream:
        for path in sorted(entries):
            stream.write(f"{entries[path]}  {path}\n")
    print(f"SIGNOFF INPUTS {len(inputs)} inputs of the run, {len(files)} configuration and bench data files -> {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
