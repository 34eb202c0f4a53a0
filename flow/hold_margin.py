#!/usr/bin/env python3
# Capelin-RPE hold margin against sign-off

import argparse
import math
import os
import subprocess
import sys
import time

HOLD_REPORT = "hold.rpt"
LEAST_MATCHED = 0.90
SESSION_SECONDS = 3 * 3600
START = time.time()


def progress(text):
    print(f"hold: {text} ({time.time() - START:.0f} s)", flush=True)


def fail(text):
    print(f"hold: {text}", flush=True)
    print("hold: FAIL", flush=True)
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


# Read sign-off's hold slack by endpoint, the worst over its path groups, in ps. The table also
# holds the constraints as read, clock sinks, macro arcs and pulse widths, which are passed over;
# a slack or worst row of any kind but setup or hold stops the script.
def read_signoff(folder):
    if not os.path.isdir(folder):
        fail(f"no sign-off folder {folder}")
    table = os.path.join(folder, "sta.tsv")
    if not os.path.isfile(table):
        fail(f"no sign-off table {table}")
    slacks = {}
    worst = None
    ended = False
    with open(table) as stream:
        for number_of_line, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{table} line {number_of_line}"
            if ended:
                fail(f"{where}: a row after the end row")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "worst" and fields[1:2] in (["max"], ["min"]):
                if len(fields) != 3:
                    fail(f"{where}: {len(fields)} fields in a worst row, not 3")
                if fields[1] == "min":
                    if worst is not None:
                        fail(f"{where}: a second worst hold row")
                    worst = number(fields[2], where) * 1000.0
            elif fields[0] == "slack" and fields[1:2] in (["max"], ["min"]):
                if len(fields) != 7:
                    fail(f"{where}: {len(fields)} fields in a slack row, not 7")
                if fields[1] == "min":
                    slack = number(fields[4], where) * 1000.0
                    endpoint = fields[5].replace("\\", "")
                    if not endpoint:
                        fail(f"{where}: no endpoint name")
                    if endpoint not in slacks or slack < slacks[endpoint]:
                        slacks[endpoint] = slack
            elif fields[0] in ("slack", "worst"):
                fail(f"{where}: a {fields[0]} row of unknown kind: '{line.rstrip()[:80]}'")
    if not ended:
        fail(f"{table} is cut off: no end row")
    if not slacks:
        fail(f"{table} has no hold slack rows")
    if worst is None:
        fail(f"{table} has no worst hold row")
    least = min(slacks.values())
    if abs(least - worst) > 0.01:
        fail(f"{table}: least endpoint hold slack {least:.2f} ps is not the worst hold row {worst:.2f} ps")

    # Hold the table to the worst path of the text report
    report = os.path.join(folder, HOLD_REPORT)
    if not os.path.isfile(report):
        others = sorted(name for name in os.listdir(folder) if name.endswith(".rpt"))
        fail(f"no sign-off hold report {report} (reports there: {', '.join(others) or 'none'})")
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
    progress(f"sign-off: {len(slacks)} endpoints, worst hold {worst:.1f} ps, as in {report}")
    return slacks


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


# Run one OpenROAD session of flow/compare_slack.tcl on hold paths in the mode
def run_session(stage, database, parasitics, mode, out, threads, seconds):
    progress(f"{stage}: timing hold of {database} in {mode} mode with {parasitics} parasitics")
    environment = dict(os.environ, RPE_SLACK_DATABASE=database, RPE_SLACK_PARASITICS=parasitics,
                       RPE_SLACK_OUT=out, RPE_SLACK_PATH="min", RPE_SLACK_MODE=mode,
                       RPE_THREADS=str(threads))
    log = os.path.splitext(out)[0] + ".log"
    if os.path.exists(out):
        os.remove(out)
    try:
        with open(log, "w") as stream:
            status = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", "flow/compare_slack.tcl"],
                                     env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                     timeout=seconds)
    except OSError as error:
        fail(f"{stage}: openroad did not start: {error}")
    except subprocess.TimeoutExpired:
        fail(f"{stage}: the session ran past {seconds} s, see {log}")

    # Check that the session timed what was asked, because an older script times setup alone
    confirmed = False
    with open(log) as stream:
        for line in stream:
            if line.startswith("slack: "):
                print(f"hold: {stage}: {line[7:].rstrip()}", flush=True)
                if line.startswith(f"slack: parasitics: {parasitics}, mode {mode}, min paths"):
                    confirmed = True
    if status != 0 or not os.path.isfile(out):
        fail(f"{stage}: the session stopped with status {status}, see {log}")
    if not confirmed:
        fail(f"{stage}: the session did not confirm hold paths in {mode} mode, see {log}")


def percentile(values, fraction):
    ranked = sorted(values)
    return ranked[max(0, math.ceil(fraction * len(ranked)) - 1)]


# Summarize the flow's slack less sign-off's over some endpoints
def summary(stage, group, names, difference):
    values = [difference[name] for name in names]
    return (f"{stage}, {group}: flow minus sign-off hold slack over {len(values)} endpoints: "
            f"mean {sum(values) / len(values):+.1f} ps, median {percentile(values, 0.5):+.1f} ps, "
            f"p90 {percentile(values, 0.90):+.1f} ps, p99 {percentile(values, 0.99):+.1f} ps, "
            f"worst {max(values):+.1f} ps; flow optimistic on {sum(1 for value in values if value > 0)}")


# Compare one stage with sign-off over every matched endpoint and over the near ones, those that
# the flow's hold repair left within the near bound. Matching counts against sign-off's endpoints
# alone, because sign-off times shift mode with scan_en held at 1, which leaves the registers behind
# the clock gates unclocked, while the flow frees scan_en and times them all.
def compare(stage, flow, signoff, near_ps, out, mode):
    matched = sorted(flow.keys() & signoff.keys())
    if len(matched) < LEAST_MATCHED * len(signoff):
        missing = sorted(signoff.keys() - flow.keys())
        fail(f"{stage}: only {len(matched)} of {len(signoff)} sign-off endpoints are in the flow's table, "
             f"first missing: {missing[:3]}")
    near = {name for name, slack in flow.items() if slack <= near_ps}
    near_matched = sorted(near & signoff.keys())
    if not near_matched:
        fail(f"{stage}: no endpoint with flow hold slack up to {near_ps:.1f} ps is in sign-off's table")

    # Write the joined table
    difference = {name: flow[name] - signoff[name] for name in matched}
    joined = os.path.join(out, f"{stage}_hold_{mode}_joined.tsv")
    with open(joined, "w") as stream:
        for name in matched:
            stream.write(f"{name}\t{flow[name]:.2f}\t{signoff[name]:.2f}\t{difference[name]:.2f}\n")

    lines = [f"{stage}: {len(matched)} of {len(signoff)} sign-off endpoints matched; "
             f"{len(flow.keys() - signoff.keys())} flow endpoints without sign-off, "
             f"{len(signoff.keys() - flow.keys())} sign-off endpoints without the flow; "
             f"{len(near_matched)} of {len(near)} near endpoints matched"]
    for group, names in (("all", matched), (f"near (flow slack up to {near_ps:.0f} ps)", near_matched)):
        lines.append(summary(stage, group, names, difference))
        for name in sorted(names, key=difference.get, reverse=True)[:5]:
            lines.append(f"{stage}, {group.split()[0]}: {name}: flow {flow[name]:+.1f} ps, "
                         f"sign-off {signoff[name]:+.1f} ps, difference {difference[name]:+.1f} ps")
    worst_near = max(difference[name] for name in near_matched)
    lines.append(f"{stage}: hold margin {max(0, math.ceil(worst_near))} ps (worst near endpoint, rounded up)")
    for line in lines:
        print(f"hold: {line}", flush=True)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold margin of flow stages against sign-off")
    parser.add_argument("--signoff", default="build/signoff/rpe/timing/func/FF",
                        help="sign-off's timing folder of the mode at FF")
    parser.add_argument("--mode", choices=("func", "shift"), default="func",
                        help="constraints to time the stages with")
    parser.add_argument("--stage", nargs=3, action="append", default=[], metavar=("NAME", "DATABASE", "PARASITICS"),
                        help="time a stage's database with placement, global, extract or a SPEF file")
    parser.add_argument("--table", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="read a stage's hold endpoint table written earlier")
    parser.add_argument("--near", type=float, default=40.0,
                        help="flow hold slack in ps up to which an endpoint counts as near")
    parser.add_argument("--out", required=True, help="folder for the endpoint tables and the report")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("RPE_THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=SESSION_SECONDS, help="seconds allowed for each session")
    arguments = parser.parse_args()
    if not arguments.stage and not arguments.table:
        fail("name at least one --stage or --table")
    names = [stage[0] for stage in arguments.stage] + [table[0] for table in arguments.table]
    for name in names:
        if names.count(name) > 1 or not name or "/" in name:
            fail(f"stage name '{name}' is repeated or not a plain name")

    # Refuse a sign-off folder of the other mode
    folder_mode = os.path.basename(os.path.dirname(os.path.normpath(arguments.signoff)))
    if folder_mode in ("func", "shift") and folder_mode != arguments.mode:
        fail(f"{arguments.signoff} is sign-off's {folder_mode} mode, but --mode is {arguments.mode}")
    signoff = read_signoff(arguments.signoff)
    for name, file in arguments.table:
        if not os.path.isfile(file):
            fail(f"{name}: no endpoint table {file}")
    os.makedirs(arguments.out, exist_ok=True)

    tables = []
    for stage, database, parasitics in arguments.stage:
        if not os.path.isfile(database):
            fail(f"{stage}: no database {database}")
        if parasitics not in ("placement", "global", "extract") and not os.path.isfile(parasitics):
            fail(f"{stage}: parasitics {parasitics} are neither placement, global, extract nor a SPEF file")
        out = os.path.join(arguments.out, f"{stage}_hold_{arguments.mode}.tsv")
        run_session(stage, database, parasitics, arguments.mode, out, arguments.threads, arguments.timeout)
        tables.append((stage, out))
    tables += arguments.table

    lines = [f"sign-off {arguments.signoff}: {len(signoff)} endpoints, worst hold {min(signoff.values()):.1f} ps; "
             f"flow timed in {arguments.mode} mode, near endpoints up to {arguments.near:.0f} ps of flow hold slack"]
    for stage, name in tables:
        flow = read_flow(name)
        progress(f"{stage}: {len(flow)} endpoints in {name}, worst hold {min(flow.values()):.1f} ps")
        lines += compare(stage, flow, signoff, arguments.near, arguments.out, arguments.mode)

    report = os.path.join(arguments.out, f"margin_hold_{arguments.mode}.rpt")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    progress(f"report in {report}")
    print("hold: done", flush=True)


if __name__ == "__main__":
    main()
