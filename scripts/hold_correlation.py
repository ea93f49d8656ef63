#!/usr/bin/env python3
"""Hold slack of the global-route estimate against extraction, by class of end."""

import math
import sys

# only ends near a miss in the estimate count, since the margin serves those
NEAR_PS = 40.0
CLASSES = ("bank input", "register data", "scan input")


def end_class(pin):
    if "u_ram/" in pin:
        return "bank input"
    if pin.endswith("/SI"):
        return "scan input"
    return "register data"


def read_ends(path):
    ends = {}
    untimed = 0
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"{path}:{number}: expected a pin and a slack: {line.rstrip()}")
            pin, slack = words
            try:
                value = float(slack)
            except ValueError:
                sys.exit(f"{path}:{number}: slack is not a number: {slack}")
            if math.isinf(value) or abs(value) > 1e20:
                untimed += 1
                continue
            ends[pin] = value
    if not ends:
        sys.exit(f"{path}: no timed end")
    return ends, untimed


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_correlation.py ESTIMATE EXTRACTED")
    estimate, untimed_estimate = read_ends(sys.argv[1])
    extracted, untimed_extracted = read_ends(sys.argv[2])
    common = sorted(set(estimate) & set(extracted))
    missing = len(estimate) - len(common)

    print(f"hold at the fast corner, extracted minus global-route estimate, ends under {NEAR_PS:.0f} ps")
    print(f"{'class':<14} {'ends':>6} {'near':>6} {'worst est':>10} {'worst ext':>10} "
          f"{'min':>7} {'0.1%':>7} {'1%':>7} {'median':>7} {'max':>7}")
    worst_shift = 0.0
    for name in CLASSES:
        pins = [pin for pin in common if end_class(pin) == name]
        near = sorted(extracted[pin] - estimate[pin] for pin in pins if estimate[pin] < NEAR_PS)
        if not pins or not near:
            print(f"{name:<14} {len(pins):>6} {len(near):>6}  no end to compare")
            continue
        low_estimate = min(estimate[pin] for pin in pins)
        low_extracted = min(extracted[pin] for pin in pins)
        print(f"{name:<14} {len(pins):>6} {len(near):>6} {low_estimate:>10.1f} {low_extracted:>10.1f} "
              f"{near[0]:>7.1f} {quantile(near, 0.001):>7.1f} {quantile(near, 0.01):>7.1f} "
              f"{quantile(near, 0.5):>7.1f} {near[-1]:>7.1f}")
        worst_shift = min(worst_shift, quantile(near, 0.001))
    print(f"ends only in the estimate {missing}, untimed {untimed_estimate} estimated and {untimed_extracted} extracted")
    print(f"margin that covers 99.9% of the near ends in every class: {math.ceil(-worst_shift):.0f} ps")


if __name__ == "__main__":
    main()
