#!/usr/bin/env python3
"""Time one corner of a level with the project's constraints and with the
stand-alone constraints of the hand-off, and compare the slack of every port
that has a budget.

Usage: handoff_sdc_compare.py --design LEVEL --netlist V --spef SPEF --libs "LIB ..."
         --reference SDC --standalone SDC --work FOLDER --report FILE [--sta sta]
"""
import argparse
import math
import os
import re
import subprocess
import sys

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_port_slack.tcl")
TOLERANCE = 0.1
TIMEOUT = 1800


class Failure(Exception):
    pass


def time_session(args, sdc, alone, name):
    results = os.path.join(args.work, name + ".slack")
    log = os.path.join(args.work, name + ".log")
    if os.path.exists(results):
        os.remove(results)
    environment = dict(os.environ, SLACK_LIBS=args.libs, SLACK_NETLIST=args.netlist, SLACK_DESIGN=args.design,
                       SLACK_SPEF=args.spef, SLACK_SDC=sdc, SLACK_ALONE="1" if alone else "0", SLACK_OUT=results)
    command = [args.sta, "-no_splash", "-no_init", "-threads", "1", "-exit", SESSION]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        raise Failure("the %s session ran out of time (%d s), see %s" % (name, TIMEOUT, log))
    if status:
        raise Failure("the %s session ended with %d, see %s" % (name, status, log))
    if not os.path.isfile(results):
        raise Failure("the %s session wrote no results, see %s" % (name, log))
    return read_results(results)


def slack_value(text):
    if text in ("INF", "-INF"):
        return math.copysign(math.inf, -1 if text.startswith("-") else 1)
    return float(text)


def read_results(path):
    ports = {}
    unit = None
    count = None
    number = r"(-?INF|-?\d+(?:\.\d+)?)"
    with open(path) as results:
        for line_number, line in enumerate(results, 1):
            line = line.rstrip("\n")
            port = re.fullmatch(r"port (\S+) (input|output) %s %s" % (number, number), line)
            if port and count is None:
                name = port.group(1)
                if name in ports:
                    raise Failure("%s:%d: port %s twice" % (path, line_number, name))
                ports[name] = (port.group(2), slack_value(port.group(3)), slack_value(port.group(4)))
            elif re.fullmatch(r"unit \S+", line) and unit is None and not ports:
                unit = line.split()[1]
            elif re.fullmatch(r"ports \d+", line) and count is None:
                count = int(line.split()[1])
            else:
                raise Failure("%s:%d: unparsed line: %s" % (path, line_number, line))
    if unit is None or count is None:
        raise Failure("%s: no unit or no port count" % path)
    if count != len(ports):
        raise Failure("%s: %d ports listed, %d counted" % (path, len(ports), count))
    return unit, ports


def difference(first, second):
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return abs(first - second)


def slack_text(value):
    return "%.4f" % value if not math.isinf(value) else ("INF" if value > 0 else "-INF")


def compare(args):
    os.makedirs(args.work, exist_ok=True)
    reference_unit, reference = time_session(args, args.reference, False, "reference")
    standalone_unit, standalone = time_session(args, args.standalone, True, "standalone")
    if reference_unit != standalone_unit:
        raise Failure("time units differ: %s and %s" % (reference_unit, standalone_unit))
    if reference_unit != "ps":
        raise Failure("the sessions' time unit is %s, not ps" % reference_unit)

    lines = []
    failures = []
    for name in sorted(set(reference) - set(standalone)):
        failures.append("FAIL %s: budgeted by the project's constraints only" % name)
    for name in sorted(set(standalone) - set(reference)):
        failures.append("FAIL %s: budgeted by the stand-alone constraints only" % name)
    worst = (0.0, "none", "")
    directions = {"input": 0, "output": 0}
    untimed = 0
    for name in sorted(set(reference) & set(standalone)):
        direction, setup, hold = reference[name]
        other_direction, other_setup, other_hold = standalone[name]
        if direction != other_direction:
            failures.append("FAIL %s: %s in the project's constraints, %s in the stand-alone" % (name, direction, other_direction))
            continue
        directions[direction] += 1
        untimed += math.isinf(setup) and math.isinf(hold)
        row = [name, direction]
        for check, first, second in (("setup", setup, other_setup), ("hold", hold, other_hold)):
            gap = difference(first, second)
            row += [slack_text(first), slack_text(second), "%.4f" % gap if not math.isinf(gap) else "INF"]
            if gap > TOLERANCE:
                failures.append("FAIL %s %s: %s ps with the project's constraints, %s ps stand-alone" %
                                (name, check, slack_text(first), slack_text(second)))
            if gap > worst[0]:
                worst = (gap, name, check)
        lines.append("  ".join(row))

    compared = directions["input"] + directions["output"]
    if not compared:
        failures.append("FAIL no port compared")
    summary = ("%s: %d ports compared (%d inputs, %d outputs, %d without a timed path), worst difference %.4f ps%s" %
               (args.label, compared, directions["input"], directions["output"], untimed, worst[0],
                " (%s %s)" % (worst[1], worst[2]) if worst[2] else ""))
    with open(args.report, "w") as report:
        report.write("project's constraints  %s\n" % args.reference)
        report.write("stand-alone            %s\n" % args.standalone)
        report.write("slack in ps, within %.1f ps\n" % TOLERANCE)
        report.write("port  direction  setup  setup_alone  difference  hold  hold_alone  difference\n")
        report.write("\n".join(lines) + "\n")
        for failure in failures:
            report.write(failure + "\n")
        report.write(("FAIL " if failures else "PASS ") + summary + "\n")
    for failure in failures:
        print(failure)
    print(("FAIL " if failures else "PASS ") + summary)
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("design", "netlist", "spef", "libs", "reference", "standalone", "work", "report"):
        parser.add_argument("--" + name, required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()
    args.label = args.label or os.path.basename(args.standalone)
    try:
        passed = compare(args)
    except Failure as error:
        with open(args.report, "w") as report:
            report.write("FAIL %s: %s\n" % (args.label, error))
        print("FAIL %s: %s" % (args.label, error))
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
