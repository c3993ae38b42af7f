#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_traces.py     port traces of two builds, run by run
# ------------------------------------------------------------------

# compare_traces.py REFERENCE_FOLDER CANDIDATE_FOLDER

import json
import os
import sys


def run_names():
    with open("design.json") as handle:
        design = json.load(handle)
    first_period = str(design["clocks"][0]["period_ns"])
    names = []
    for period in (os.environ.get("CYCLE_EXACT_PERIODS") or first_period).split():
        for entry in design["bench"]["plusargs"]:
            name = entry.lstrip("+").replace(" +", ",")
            if period != first_period:
                name += ",period_ns=" + period
            names.append(name)
    return names


def run_problems(folder, name, side):
    problems = []
    status_file = os.path.join(folder, "runs", name + ".status")
    log_file = os.path.join(folder, "runs", name + ".log")
    trace_file = os.path.join(folder, "runs", name + ".trace")

    if not os.path.isfile(status_file):
        return ["%s: no run" % side]
    with open(status_file) as handle:
        status = handle.read().strip()
    if status == "124":
        problems.append("%s: timed out" % side)
    elif status != "0":
        problems.append("%s: did not finish (exit %s)" % (side, status))

    # Verilator closes the log with its own report lines.
    verdict = ""
    if os.path.isfile(log_file):
        with open(log_file, errors="replace") as handle:
            lines = [line.rstrip() for line in handle if line.strip() and not line.startswith("- ")]
        verdict = lines[-1] if lines else ""
    if verdict != "BENCH PASS":
        problems.append("%s: bench ended with '%s'" % (side, verdict or "nothing"))

    if not os.path.isfile(trace_file) or os.path.getsize(trace_file) == 0:
        problems.append("%s: trace missing or empty" % side)
        return problems
    with open(trace_file, "rb") as handle:
        first = handle.readline()
        handle.seek(max(0, os.path.getsize(trace_file) - 200))
        last = handle.read().splitlines()[-1]
    if not first.startswith(b"ports ") or not last.startswith(b"end "):
        problems.append("%s: trace without its first or last line" % side)
    return problems


def compare(reference_file, candidate_file):
    with open(reference_file) as reference, open(candidate_file) as candidate:
        ports = reference.readline().split()[1:]
        if candidate.readline().split()[1:] != ports:
            return "the two traces list different ports", None
        core_cycles = 0
        host_cycles = 0
        edges = 0
        while True:
            reference_line = reference.readline()
            candidate_line = candidate.readline()
            if not reference_line or not candidate_line:
                break
            if reference_line != candidate_line:
                return difference(ports, reference_line.split(), candidate_line.split(), core_cycles), None
            fields = reference_line.split()
            if fields[0] == "end":
                return None, (core_cycles, host_cycles, edges)
            edges += 1
            if fields[1] == "core_rise":
                core_cycles += 1
            elif fields[1] == "host_rise":
                host_cycles += 1

        # A trace without its closing line ends first.
        if not reference_line and not candidate_line:
            return "both traces stop after %d core cycles without a closing line" % core_cycles, None
        return ("different lengths after %d core cycles: reference %s, candidate %s"
                % (core_cycles, "goes on" if reference_line else "ends",
                   "goes on" if candidate_line else "ends")), None


def difference(ports, reference_fields, candidate_fields, core_cycles):
    if reference_fields[0] == "end" or candidate_fields[0] == "end":
        return ("different lengths: reference '%s', candidate '%s' after %d core cycles"
                % (" ".join(reference_fields[:5]), " ".join(candidate_fields[:5]), core_cycles))
    if reference_fields[:2] != candidate_fields[:2]:
        return ("clock edges differ after %d core cycles: reference %s ps %s, candidate %s ps %s"
                % (core_cycles, reference_fields[0], reference_fields[1],
                   candidate_fields[0], candidate_fields[1]))
    differing = [index for index, port in enumerate(ports)
                 if reference_fields[index + 2] != candidate_fields[index + 2]]
    port = differing[0]
    others = ""
    if len(differing) > 1:
        others = " (also %s)" % " ".join(ports[index] for index in differing[1:])
    return ("differs at %s ps, %s of core cycle %d: %s reference %s candidate %s%s"
            % (reference_fields[0], reference_fields[1], core_cycles, ports[port],
               reference_fields[port + 2], candidate_fields[port + 2], others))


def main():
    if len(sys.argv) != 3:
        print("compare_traces: usage: compare_traces.py REFERENCE_FOLDER CANDIDATE_FOLDER")
        return 2
    reference_folder, candidate_folder = sys.argv[1:]
    failed = False

    for name in run_names():
        problems = run_problems(reference_folder, name, "reference")
        problems += run_problems(candidate_folder, name, "candidate")
        if any("missing" in problem for problem in problems):
            for problem in problems:
                print("FAIL  %-34s %s" % (name, problem))
            failed = True
            continue

        trace = os.path.join("runs", name + ".trace")
        message, cycles = compare(os.path.join(reference_folder, trace),
                                  os.path.join(candidate_folder, trace))
        if message:
            problems.insert(0, message)
        if problems:
            for problem in problems:
                print("FAIL  %-34s %s" % (name, problem))
            failed = True
        else:
            print("PASS  %-34s %d core cycles, %d host cycles, %d edges equal" % ((name,) + cycles))

    print("CYCLE EXACT %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
