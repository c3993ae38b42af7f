#!/usr/bin/env python3
"""Wire estimates against extraction, from the views of rc_correlation.tcl.

Usage: rc_correlation.py compare STUDY_OUT VIEW_A VIEW_B
       rc_correlation.py fit STUDY_OUT C_FACTOR OUTPUT_TCL SOURCE

compare prints, by fanout class and by wire capacitance class of view
B, the sum of wire capacitance in A over B, the nets where they differ
most, and the endpoint slacks of both views side by side.

fit reads the extracted view (wire capacitance of each net, its
lengths by layer from the detailed routes, and the SPEF) and fits, by
least squares over all nets, the capacitance of each routing layer per
micron, and over two-pin nets the resistance per micron and per via.
The capacitance is divided by C_FACTOR, the corner scale that the view
was extracted with, to give nominal values. It writes them as
set_layer_rc and set_wire_rc commands to OUTPUT_TCL.

A file that is missing or a line that does not parse stops it with an
error.
"""
import sys
from pathlib import Path


def cap(text):
    return float(text.split("-")[0]) if not text.startswith("-") else float(text)


def read_nets(path):
    nets = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"Error: {path}:{number}: cannot parse '{line}'")
        nets[fields[0]] = (int(fields[1]), cap(fields[2]))
    if not nets:
        sys.exit(f"Error: {path}: no nets")
    return nets


def read_ends(path):
    ends = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[-1] in ("(MET)", "(VIOLATED)"):
            ends[fields[0]] = float(fields[-2])
    if not ends:
        sys.exit(f"Error: {path}: no endpoints")
    return ends


PLATFORM_WIRE_R = 2.07259  # ohm/um, the platform's set_wire_rc -signal
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CLOCK_PREFIXES = ("clknet_", "clkbuf_")  # tree nets named by the tree builder and flow/cts.tcl
CLOCK_MIN_LENGTH = 100.0  # um
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def read_lengths(path):
    """Net -> (pins, vias, [length on Metal1 .. Metal5]) of detailed routes."""
    lengths = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "tool":
            header = fields
            continue
        if fields[0] != "drt:":
            continue
        if header is None or len(fields) != len(header):
            sys.exit(f"Error: {path}:{number}: cannot parse '{line}'")
        lengths[fields[1].replace("\\", "")] = (
            int(fields[3]), int(fields[4]), [float(x) for x in fields[5:10]])
    if not lengths:
        sys.exit(f"Error: {path}: no detailed-route lengths")
    return lengths


def read_spef_resistance(path):
    """Net -> sum of its resistors (ohm), names through the name map."""
    names, totals = {}, {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                current = line.split()[1]
                totals[current] = 0.0
                section = "net"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                current, section = None, None
                continue
            if line.startswith("*CONN") or line.startswith("*CAP"):
                section = "net"
                continue
            fields = line.split()
            if section == "map" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif section == "res" and current is not None and len(fields) == 4:
                totals[current] += float(fields[3])
    if not totals:
        sys.exit(f"Error: {path}: no nets")
    return {names.get(k, k).replace("\\", ""): v for k, v in totals.items()}


def fit(out, c_factor, output, source):
    import numpy as np
    nets = read_nets(out / "extracted_nets.txt")
    lengths = read_lengths(out / "extracted_wire_length.txt")
    resistance = read_spef_resistance(out / "extracted_slow.spef")
    rows, caps = [], []
    for name, (fanout, wire) in nets.items():
        if name not in lengths:
            continue
        rows.append(lengths[name][2][1:5])
        caps.append(wire * 1000.0 / c_factor)
    if len(rows) < 1000:
        sys.exit(f"Error: only {len(rows)} nets have both capacitance and lengths")
    cap_fit = np.linalg.lstsq(np.array(rows), np.array(caps), rcond=None)[0]
    rows, ohms = [], []
    for name, (pins, vias, per_layer) in lengths.items():
        if pins != 2 or name not in resistance:
            continue
        rows.append(per_layer[1:5] + [vias])
        ohms.append(resistance[name])
    if len(rows) < 1000:
        sys.exit(f"Error: only {len(rows)} two-pin nets have resistance and lengths")
    res_fit = np.linalg.lstsq(np.array(rows), np.array(ohms), rcond=None)[0]
    if min(cap_fit) <= 0 or min(res_fit) <= 0:
        sys.exit(f"Error: a fitted value is not positive: C {cap_fit} R {res_fit}")
    # Placement estimate: mean over the routed length of each layer
    totals = [0.0] * 4
    for pins, vias, per_layer in lengths.values():
        for index in range(4):
            totals[index] += per_layer[index + 1]
    weight = sum(totals)
    wire_c = sum(c * t for c, t in zip(cap_fit, totals)) / weight
    # The placement estimate has no vias, and on short nets the vias
    # (about 20 ohm each) outweigh the wire: two-pin nets under 20 um
    # read near 10 ohm/um in run 014, those over 300 um 0.75. The
    # platform's wire resistance is kept for it, and only its
    # capacitance follows the fit.
    wire_r = PLATFORM_WIRE_R
    # Clock trees: the tree stage balances its trunks, two-pin nets of
    # 100 to 250 um between buffers, with the clock wire estimate. At
    # the platform's resistance it read the long trunks at about twice
    # their extracted resistance (runs/017). The clock estimate takes
    # the resistance per micron of the extracted two-pin tree nets of at
    # least CLOCK_MIN_LENGTH, vias included.
    clock_r_sum, clock_length = 0.0, 0.0
    clock_nets = 0
    for name, (pins, vias, per_layer) in lengths.items():
        if pins != 2 or name not in resistance or not name.startswith(CLOCK_PREFIXES):
            continue
        length = sum(per_layer)
        if length < CLOCK_MIN_LENGTH:
            continue
        clock_r_sum += resistance[name]
        clock_length += length
        clock_nets += 1
    if clock_nets < 10:
        sys.exit(f"Error: only {clock_nets} two-pin tree nets of at least {CLOCK_MIN_LENGTH} um")
    clock_r = clock_r_sum / clock_length
    lines = [
        "# " + "-" * 66,
        "# rc_layers.tcl     routing layer RC fitted to the kit's extraction",
        "# " + "-" * 66,
        "",
        "# Generated by scripts/rc_correlation.py fit; do not edit by hand.",
        f"# Source: {len(caps)} nets of {source}, extracted with the",
        f"# kit's rules at capacitance x {c_factor} (divided out here). Units",
        "# are kOhm and pF per micron, kOhm per via. Routed length by layer:",
        "# " + ", ".join(f"{layer} {t:.0f} um" for layer, t in zip(LAYERS, totals)),
    ]
    for layer, c, r in zip(LAYERS, cap_fit, res_fit[:4]):
        lines.append(f"set_layer_rc -layer {layer} -resistance {r / 1000:.5E} -capacitance {c / 1000:.5E}")
    for via in VIAS:
        lines.append(f"set_layer_rc -via {via} -resistance {res_fit[4] / 1000:.5E}")
    lines.append(f"set_wire_rc -signal -resistance {wire_r / 1000:.5E} -capacitance {wire_c / 1000:.5E}")
    lines.append(f"set_wire_rc -clock -resistance {clock_r / 1000:.5E} -capacitance {wire_c / 1000:.5E}")
    lines.insert(9, "# The placement estimate (set_wire_rc -signal) keeps the platform's resistance,")
    lines.insert(10, "# since it has no vias; its capacitance is the mean over routed length.")
    lines.insert(11, f"# The clock estimate's resistance is that of {clock_nets} extracted two-pin tree nets")
    lines.insert(12, f"# of at least {CLOCK_MIN_LENGTH:.0f} um ({clock_length:.0f} um in all), vias included.")
    Path(output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "fit":
        fit(Path(sys.argv[2]), float(sys.argv[3]), sys.argv[4], sys.argv[5])
        return
    if len(sys.argv) != 5 or sys.argv[1] != "compare":
        sys.exit(__doc__)
    out, a, b = Path(sys.argv[2]), sys.argv[3], sys.argv[4]
    nets_a = read_nets(out / f"{a}_nets.txt")
    nets_b = read_nets(out / f"{b}_nets.txt")
    common = sorted(set(nets_a) & set(nets_b))
    print(f"nets {a} {len(nets_a)} {b} {len(nets_b)} common {len(common)}")
    classes = {}
    for name in common:
        fanout, ca = nets_a[name]
        cb = nets_b[name][1]
        if fanout <= 1:
            fclass = "1"
        elif fanout <= 3:
            fclass = "2-3"
        elif fanout <= 8:
            fclass = "4-8"
        else:
            fclass = ">8"
        for key in (("fanout", fclass), ("all", "")):
            sums = classes.setdefault(key, [0, 0.0, 0.0])
            sums[0] += 1
            sums[1] += ca
            sums[2] += cb
        # wire classes by B's capacitance (pF): under 5, 5-20, 20-60, over 60 fF
        ff = cb * 1000
        wclass = "<5fF" if ff < 5 else "5-20fF" if ff < 20 else "20-60fF" if ff < 60 else ">60fF"
        sums = classes.setdefault(("wire_" + b, wclass), [0, 0.0, 0.0])
        sums[0] += 1
        sums[1] += ca
        sums[2] += cb
    print(f"{'class':<12} {'value':<8} {'nets':>7} {a + ' fF':>12} {b + ' fF':>12} {'ratio':>7}")
    for key in sorted(classes):
        count, ca, cb = classes[key]
        ratio = ca / cb if cb > 0 else float("inf")
        print(f"{key[0]:<12} {key[1]:<8} {count:>7} {ca * 1000:>12.1f} {cb * 1000:>12.1f} {ratio:>7.3f}")
    worst = sorted(common, key=lambda n: nets_a[n][1] - nets_b[n][1], reverse=True)[:15]
    print(f"largest excess of {a} over {b} (fF): net fanout {a} {b}")
    for name in worst:
        print(f"  {name} {nets_a[name][0]} {nets_a[name][1] * 1000:.1f} {nets_b[name][1] * 1000:.1f}")
    ends_a = read_ends(out / f"{a}_ends.txt")
    ends_b = read_ends(out / f"{b}_ends.txt")
    shared = sorted(set(ends_a) & set(ends_b), key=lambda e: ends_a[e])
    print(f"endpoints {a} {len(ends_a)} {b} {len(ends_b)} common {len(shared)}; worst 15 of {a}:")
    for end in shared[:15]:
        print(f"  {end} {a} {ends_a[end]:.3f} {b} {ends_b[end]:.3f} diff {ends_a[end] - ends_b[end]:.3f}")
    diffs = sorted(ends_a[e] - ends_b[e] for e in shared)
    if diffs:
        print(f"slack {a} minus {b} over common endpoints: median {diffs[len(diffs) // 2]:.3f} "
              f"min {diffs[0]:.3f} max {diffs[-1]:.3f}")


main()
