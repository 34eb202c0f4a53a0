#!/usr/bin/env python3
# Capelin-RPE setup margin against sign-off

import argparse
import math
import os
import subprocess
import sys
import time

NEAR_PS = 100.0
PERCENTILE = 0.99
LEAST_MATCHED = 0.90
SESSION_SECONDS = 3 * 3600
START = time.time()


def progress(text):
    print(f"margin: {text} ({time.time() - START:.0f} s)", flush=True)


def fail(text):
    print(f"margin: {text}", flush=True)
    print("margin: FAIL", flush=True)
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


# Read sign-off's setup slack by endpoint, the worst over its path groups, in ps. The table gives
# times in ns and the timer's escaped names, so brackets lose their backslashes here.
def read_signoff(folder):
    table = os.path.join(folder, "sta.tsv")
    report = os.path.join(folder, "setup.rpt")
    for name in (table, report):
        if not os.path.isfile(name):
            fail(f"no sign-off file {name}")
    slacks = {}
    starts = {}
    worst = None
    ended = False
    with open(table) as stream:
        for number_of_line, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{table} line {number_of_line}"
            if fields[0] == "end":
                ended = True
            elif fields[0] == "worst" and fields[1:2] == ["max"]:
                if len(fields) != 3:
                    fail(f"{where}: {len(fields)} fields in the worst setup row, not 3")
                worst = number(fields[2], where) * 1000.0
            elif fields[0] == "slack" and fields[1:2] == ["max"]:
                if len(fields) != 7:
                    fail(f"{where}: {len(fields)} fields in a setup slack row, not 7")
                slack = number(fields[4], where) * 1000.0
                endpoint = fields[5].replace("\\", "")
                if not endpoint:
                    fail(f"{where}: no endpoint name")
                if endpoint not in slacks or slack < slacks[endpoint]:
                    slacks[endpoint] = slack
                    starts[endpoint] = "register" if "/" in fields[6] else "port"
    if not ended:
        fail(f"{table} is cut off: no end row")
    if not slacks:
        fail(f"{table} has no setup slack rows")
    if worst is None:
        fail(f"{table} has no worst setup row")
    if abs(min(slacks.values()) - worst) > 0.01:
        fail(f"{table}: least endpoint slack {min(slacks.values()):.2f} ps is not the worst row {worst:.2f} ps")

    # Hold the table to the worst path of the text report
    reported = []
    with open(report) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[1] == "slack" and words[2] in ("(MET)", "(VIOLATED)"):
                reported.append(number(words[0], report) * 1000.0)
    if not reported:
        fail(f"{report} holds no path slack")
    if abs(min(reported) - worst) > 0.1:
        fail(f"{report}: worst path {min(reported):.1f} ps, but {table} gives {worst:.1f} ps")
    progress(f"sign-off: {len(slacks)} endpoints, worst {worst:.1f} ps, as in {report}")
    return slacks, starts


# Read an endpoint table written by flow/compare_slack.tcl, in ps
def read_flow(name):
    if not os.path.isfile(name):
        fail(f"no endpoint table {name}")
    slacks = {}
    with open(name) as stream:
        for number_of_line, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{name} line {number_of_line}"
            if len(fields) != 2 or not fields[0]:
                fail(f"{where}: {len(fields)} fields, not an endpoint and a slack")
            if fields[0] in slacks:
                fail(f"{where}: {fields[0]} is listed twice")
            slacks[fields[0]] = number(fields[1], where)
    if not slacks:
        fail(f"{name} is empty")
    return slacks


# Run one OpenROAD session of flow/compare_slack.tcl
def run_session(stage, database, parasitics, out, threads):
    progress(f"{stage}: timing {database} with {parasitics} parasitics")
    environment = dict(os.environ, RPE_SLACK_DATABASE=database, RPE_SLACK_PARASITICS=parasitics,
                       RPE_SLACK_OUT=out, RPE_THREADS=str(threads))
    log = os.path.splitext(out)[0] + ".log"
    if os.path.exists(out):
        os.remove(out)
    try:
        with open(log, "w") as stream:
            status = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", "flow/compare_slack.tcl"],
                                     env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                     timeout=SESSION_SECONDS)
    except OSError as error:
        fail(f"{stage}: openroad did not start: {error}")
    except subprocess.TimeoutExpired:
        fail(f"{stage}: the session ran past {SESSION_SECONDS} s, see {log}")
    with open(log) as stream:
        for line in stream:
            if line.startswith("slack: "):
                print(f"margin: {stage}: {line[7:].rstrip()}", flush=True)
    if status != 0 or not os.path.isfile(out):
        fail(f"{stage}: the session stopped with status {status}, see {log}")


def percentile(values, fraction):
    ranked = sorted(values)
    return ranked[max(0, math.ceil(fraction * len(ranked)) - 1)]


# Compare one stage with sign-off over the endpoints near sign-off's worst, all of them and then
# by the start of sign-off's worst path. Port paths are apart because their budgets count from a
# reference register that each session picks for itself.
def compare(stage, flow, signoff, starts, near, limit):
    matched = sorted(near & flow.keys())
    if not matched:
        fail(f"{stage}: none of the {len(near)} sign-off endpoints within {NEAR_PS:.0f} ps of the worst is in the flow's table")
    if len(matched) < LEAST_MATCHED * len(near):
        missing = sorted(near - flow.keys())
        fail(f"{stage}: only {len(matched)} of {len(near)} near endpoints are in the flow's table, first missing: {missing[:3]}")
    lines = [f"{stage}: {len(matched)} of {len(near)} near endpoints matched; "
             f"{len(flow.keys() - signoff.keys())} flow endpoints without sign-off, "
             f"{len(signoff.keys() - flow.keys())} sign-off endpoints without the flow"]

    # Optimism is the flow's slack less sign-off's; the margin covers it on 99% of the endpoints
    optimism = {name: flow[name] - signoff[name] for name in matched}
    for group in ("all", "register", "port"):
        values = [value for name, value in optimism.items() if group == "all" or starts[name] == group]
        if not values:
            lines.append(f"{stage}, {group} paths: none near the worst")
            continue
        mean = sum(values) / len(values)
        high = percentile(values, PERCENTILE)
        lines.append(f"{stage}, {group} paths: flow minus sign-off slack over {len(values)} endpoints with sign-off "
                     f"slack up to {limit:.1f} ps: mean {mean:+.1f} ps, median {percentile(values, 0.5):+.1f} ps, "
                     f"p90 {percentile(values, 0.90):+.1f} ps, p99 {high:+.1f} ps, worst {max(values):+.1f} ps; "
                     f"flow optimistic on {sum(1 for value in values if value > 0)}")
        lines.append(f"{stage}, {group} paths: setup margin {max(0, math.ceil(high))} ps (99th percentile of the "
                     f"optimism, rounded up; the worst endpoint needs {max(0, math.ceil(max(values)))} ps)")
    for name in sorted(optimism, key=optimism.get, reverse=True)[:5]:
        lines.append(f"{stage}: {name} ({starts[name]} path): flow {flow[name]:+.1f} ps, "
                     f"sign-off {signoff[name]:+.1f} ps, optimism {optimism[name]:+.1f} ps")
    for line in lines:
        print(f"margin: {line}", flush=True)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Setup margin of flow stages against sign-off")
    parser.add_argument("--signoff", default="build/signoff/rpe/timing/func/SS",
                        help="sign-off's timing folder of functional mode at SS")
    parser.add_argument("--stage", nargs=3, action="append", default=[], metavar=("NAME", "DATABASE", "PARASITICS"),
                        help="time a stage's database with placement, global, extract or a SPEF file")
    parser.add_argument("--table", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="read a stage's endpoint table written earlier")
    parser.add_argument("--out", required=True, help="folder for the endpoint tables and margin.rpt")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("RPE_THREADS", "4")))
    arguments = parser.parse_args()
    if not arguments.stage and not arguments.table:
        fail("name at least one --stage or --table")
    os.makedirs(arguments.out, exist_ok=True)

    signoff, starts = read_signoff(arguments.signoff)
    limit = min(signoff.values()) + NEAR_PS
    near = {name for name, slack in signoff.items() if slack <= limit}
    progress(f"sign-off: {len(near)} endpoints within {NEAR_PS:.0f} ps of the worst, up to {limit:.1f} ps")

    tables = list(arguments.table)
    for stage, database, parasitics in arguments.stage:
        if not os.path.isfile(database):
            fail(f"{stage}: no database {database}")
        out = os.path.join(arguments.out, f"{stage}_slack.tsv")
        run_session(stage, database, parasitics, out, arguments.threads)
        tables.append((stage, out))

    lines = [f"sign-off {arguments.signoff}: {len(signoff)} endpoints, worst {min(signoff.values()):.1f} ps, "
             f"{len(near)} within {NEAR_PS:.0f} ps of it"]
    for stage, name in tables:
        flow = read_flow(name)
        progress(f"{stage}: {len(flow)} endpoints in {name}, worst {min(flow.values()):.1f} ps")
        lines += compare(stage, flow, signoff, starts, near, limit)

    report = os.path.join(arguments.out, "margin.rpt")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    progress(f"report in {report}")
    print("margin: done", flush=True)


if __name__ == "__main__":
    main()
