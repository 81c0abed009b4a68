#!/usr/bin/env python3
"""Slack lost from each stage of the flow to sign-off"""

import argparse
import json
import re
import sys
from pathlib import Path

LABEL = "stage slack"


def fail(text):
    print(f"{LABEL}: FAIL, {text}", flush=True)
    sys.exit(1)


def settings(path):
    """Return the plain assignments of a make file."""
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*(?::=|\?=|=)\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def stage_metrics(folder):
    """Return every figure of the flow's stage records, with the file that gave it."""
    found = {}
    files = sorted(folder.glob("*.json"))
    if not files:
        fail(f"no stage records in {folder}")
    for path in files:
        try:
            record = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            fail(f"{path} is not readable: {error}")
        for key, value in record.items():
            found[key] = (value, path.name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--metrics", type=Path, required=True, help="folder of the flow's stage records")
    parser.add_argument("--config", type=Path, required=True, help="the level's flow settings, which hold the margins")
    parser.add_argument("--stages", nargs="+", required=True,
                        help="STAGE:MARGIN_VARIABLE:RECORD_PREFIX for each stage, in flow order")
    parser.add_argument("--signoff-report", type=Path, required=True)
    parser.add_argument("--figure", default="setup_slack_func_SS_ns", help="sign-off's setup slack of the same mode and corner")
    args = parser.parse_args()

    # Read sign-off's slack, the margins and the stage records
    for path in (args.metrics, args.config, args.signoff_report):
        if not path.exists():
            fail(f"missing input {path}")
    report = json.loads(args.signoff_report.read_text())
    figure = report.get("figures", {}).get(args.figure)
    if not isinstance(figure, (int, float)):
        fail(f"{args.signoff_report} has no figure {args.figure}")
    signoff_ps = 1000.0 * figure
    margins = settings(args.config)
    metrics = stage_metrics(args.metrics)
    unit = re.fullmatch(r"1\s*(ps|ns)", str(metrics.get("run__flow__platform__time_units", ("", ""))[0]))
    if not unit:
        fail(f"the stage records in {args.metrics} give no time unit of 1ps or 1ns")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    print(f"{LABEL}: {args.level}, sign-off setup slack {signoff_ps:.1f} ps ({args.figure})", flush=True)

    # Compare each stage's own setup slack with sign-off's
    print(f"{LABEL}: {'stage':8} {'slack ps':>9} {'lost ps':>8} {'margin ps':>9}  record")
    problems = []
    for entry in args.stages:
        try:
            stage, variable, prefix = entry.split(":")
        except ValueError:
            fail(f"stage entry {entry!r} is not STAGE:MARGIN_VARIABLE:RECORD_PREFIX")
        key = f"{prefix}__timing__setup__ws"
        if variable not in margins:
            problems.append(f"{args.config} sets no {variable} for the {stage} stage")
            continue
        if key not in metrics:
            problems.append(f"no stage record holds {key}")
            continue
        try:
            margin = float(margins[variable])
        except ValueError:
            problems.append(f"{variable} = {margins[variable]!r} is not a number")
            continue
        slack, source = metrics[key]
        slack = scale * float(slack)
        lost = slack - signoff_ps
        print(f"{LABEL}: {stage:8} {slack:9.1f} {lost:8.1f} {margin:9.1f}  {source}")
        if lost > margin:
            problems.append(f"{stage} lost {lost:.1f} ps to sign-off, over its margin of {margin:g} ps")
    if problems:
        fail(f"{args.level}: " + "; ".join(problems))
    print(f"{LABEL}: PASS, {args.level}: every stage lost no more than its margin to sign-off")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"crashed: {error!r}")
