#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# estimate_gap.py: compare global-route and extracted setup slack by endpoint
# -----------------------------------------------------------------------------
# Run as: python3 scripts/estimate_gap.py GRT_FILE SPEF_FILE [--worst 20] [--limit 0.15]
import argparse
import statistics
import sys


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"estimate_gap: {path}:{number}: cannot read '{line.rstrip()}'")
        slacks[words[0]] = float(words[1])
    if not slacks:
        sys.exit(f"estimate_gap: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grt")
    parser.add_argument("spef")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--limit", type=float, default=0.15)
    args = parser.parse_args()

    estimate = read_slacks(args.grt)
    extracted = read_slacks(args.spef)
    common = [pin for pin in extracted if pin in estimate]
    if len(common) < 0.9 * len(extracted):
        sys.exit(f"estimate_gap: only {len(common)} of {len(extracted)} endpoints are in both files")

    worst = sorted(common, key=lambda pin: extracted[pin])[:args.worst]
    print(f"{'endpoint':60s} {'global route':>12s} {'extracted':>10s} {'gap':>7s}")
    for pin in worst:
        print(f"{pin[:60]:60s} {estimate[pin]:12.3f} {extracted[pin]:10.3f} {estimate[pin] - extracted[pin]:7.3f}")
    gaps = [estimate[pin] - extracted[pin] for pin in worst]
    worst_estimate = min(estimate[pin] for pin in common)
    worst_extracted = min(extracted[pin] for pin in common)
    print(f"worst slack: global route {worst_estimate:.3f} ns, extracted {worst_extracted:.3f} ns, "
          f"gap {worst_estimate - worst_extracted:.3f} ns")
    print(f"gap over the {len(worst)} worst endpoints: median {statistics.median(gaps):.3f} ns, "
          f"largest {max(gaps, key=abs):.3f} ns")
    if abs(worst_estimate - worst_extracted) > args.limit:
        print(f"FAIL: the worst slacks differ by more than {args.limit} ns")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
