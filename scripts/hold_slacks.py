import argparse
import sys

CLASSES = ["scan_input", "data", "sram_input", "clock_gate_enable"]
LABELS = {
    "scan_input": "scan inputs",
    "data": "functional data",
    "sram_input": "SRAM inputs",
    "clock_gate_enable": "clock-gate enables",
}


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                print(f"{path}: {line[1:].strip()}")
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                pin, kind, slack = fields
                slacks[pin] = (kind, float(slack))
            except ValueError:
                sys.exit(f"{path}:{number}: cannot parse {line!r}")
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


# Linear interpolation between closest ranks
def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    lower = int(position)
    upper = min(lower + 1, len(ordered) - 1)
    return ordered[lower] + (ordered[upper] - ordered[lower]) * (position - lower)


def loss(arguments):
    estimate = read_slacks(arguments.estimate)
    extracted = read_slacks(arguments.extracted)
    common = estimate.keys() & extracted.keys()
    print(f"{len(common)} endpoints in both, {len(estimate) - len(common)} in the estimate alone, "
          f"{len(extracted) - len(common)} in the extraction alone")

    losses = {kind: [] for kind in CLASSES}
    for pin in sorted(common):
        kind, estimated = estimate[pin]
        extracted_kind, measured = extracted[pin]
        if kind != extracted_kind:
            sys.exit(f"{pin} is {kind} in the estimate and {extracted_kind} in the extraction")
        if min(estimated, measured) >= arguments.window or kind not in losses:
            continue
        losses[kind].append((estimated - measured, pin, estimated, measured))

    print(f"hold loss at FF (estimate minus extracted, ps) of endpoints under {arguments.window} ps on either side")
    print(f"{'class':<20} {'count':>6} {'median':>7} {'90th':>7} {'99th':>7} {'worst':>7}  worst endpoint")
    for kind in CLASSES:
        rows = losses[kind]
        if not rows:
            print(f"{LABELS[kind]:<20} {0:>6}")
            continue
        values = [row[0] for row in rows]
        worst = max(rows)
        print(f"{LABELS[kind]:<20} {len(rows):>6} {percentile(values, 0.5):>7.1f} {percentile(values, 0.9):>7.1f} "
              f"{percentile(values, 0.99):>7.1f} {worst[0]:>7.1f}  {worst[1]} ({worst[2]:.1f} -> {worst[3]:.1f})")


def spread(arguments):
    slacks = read_slacks(arguments.slacks)
    by_kind = {}
    for kind, slack in slacks.values():
        by_kind.setdefault(kind, []).append(slack)
    print("hold slack at FF (ps)")
    print(f"{'class':<20} {'count':>6} {'negative':>8} {'median':>7} {'10th':>7} {'worst':>7} {'needed':>9}")
    for kind in sorted(by_kind, key=lambda kind: (kind not in CLASSES, kind)):
        values = by_kind[kind]
        needed = -sum(value for value in values if value < 0)
        label = LABELS.get(kind, kind)
        print(f"{label:<20} {len(values):>6} {sum(value < 0 for value in values):>8} {percentile(values, 0.5):>7.1f} "
              f"{percentile(values, 0.1):>7.1f} {min(values):>7.1f} {needed:>9.1f}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)
command = commands.add_parser("loss")
command.add_argument("estimate")
command.add_argument("extracted")
command.add_argument("--window", type=float, default=40.0)
command.set_defaults(run=loss)
command = commands.add_parser("spread")
command.add_argument("slacks")
command.set_defaults(run=spread)
arguments = parser.parse_args()
arguments.run(arguments)
