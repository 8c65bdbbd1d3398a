#!/usr/bin/env python3
# --------------------------------------------------------------------
# estimate_error.py
# Global route estimate against the extraction, per endpoint
# --------------------------------------------------------------------
"""Compare the setup slack that the global route stage estimated at each
endpoint with the slack after extraction.

    estimate_error.py GRT_ENDPOINTS FINAL_ENDPOINTS

Both files are written by write_endpoint_slack (flow/common.tcl). The
error is the estimate less the extracted slack, over the endpoints that
both files hold, so a positive error is an estimate that was too hopeful.
Exits with 1 when a file is missing, a line is not understood, or fewer
than 50 endpoints are in both.
"""

import sys

MIN_ENDPOINTS = 50


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_slack(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: not a pin and a slack")
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: slack {fields[1]!r} is not a number")
    return slacks


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    if len(sys.argv) != 3:
        fail("usage: estimate_error.py GRT_ENDPOINTS FINAL_ENDPOINTS")
    estimated = read_slack(sys.argv[1])
    extracted = read_slack(sys.argv[2])
    pins = sorted(set(estimated) & set(extracted))
    if len(pins) < MIN_ENDPOINTS:
        fail(f"only {len(pins)} endpoints are in both files (at least {MIN_ENDPOINTS})")

    errors = sorted((estimated[pin] - extracted[pin], pin) for pin in pins)
    values = [error for error, _ in errors]
    print(f"endpoints in both readings       {len(pins):8d}")
    for label, fraction in (("10th percentile", 0.1), ("median", 0.5), ("90th percentile", 0.9),
                            ("99th percentile", 0.99)):
        print(f"error, {label:<25} {quantile(values, fraction):8.3f} ns")
    print(f"error, largest                   {values[-1]:8.3f} ns")
    failing = [pin for pin in pins if extracted[pin] < 0]
    missed = [pin for pin in failing if estimated[pin] - extracted[pin] > 0]
    print(f"endpoints failing after extraction {len(failing):6d}, "
          f"{len(missed)} of them estimated better")
    print("most hopeful estimates (error, estimated, extracted, endpoint):")
    for error, pin in reversed(errors[-10:]):
        print(f"  {error:7.3f} {estimated[pin]:7.3f} {extracted[pin]:7.3f}  {pin}")


if __name__ == "__main__":
    main()
