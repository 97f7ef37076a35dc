#!/usr/bin/env python3
"""Hold estimate error at FF, endpoint by endpoint, from the slack files that hold_error.tcl writes"""

import math
import os
import sys

# Endpoints that matter, by their extracted slack
CLOSE_SLACK = 30.0
THRESHOLDS = (5.0, 10.0, 15.0)
LISTED = 10


def fail(message):
    print(f"hold_error: FAIL: {message}")
    sys.exit(1)


def read_slacks(path):
    if not os.path.isfile(path):
        fail(f"no slack file {path}")
    header = []
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                header.append(line[1:].strip())
                continue
            fields = line.split()
            if not fields:
                continue
            try:
                name, kind, slack = fields[0], fields[1], float(fields[2])
            except (IndexError, ValueError):
                fail(f"{path}, line {number}: not an endpoint, class and slack: {line.strip()}")
            if len(fields) != 3 or not math.isfinite(slack):
                fail(f"{path}, line {number}: not an endpoint, class and slack: {line.strip()}")
            if name in slacks:
                fail(f"{path}, line {number}: {name} is listed twice")
            slacks[name] = (kind, slack)
    if not slacks:
        fail(f"no endpoint in {path}")
    return header, slacks


def percentile(ordered, fraction):
    """Nearest rank: the smallest value with at least this fraction of the values at or below it."""
    rank = max(1, math.ceil(fraction * len(ordered) - 1e-9))
    return ordered[rank - 1]


def statistics(title, rows):
    lines = [title]
    if not rows:
        lines.append("  count: 0")
        return lines
    errors = sorted(row[1] for row in rows)
    worst = max(rows, key=lambda row: row[1])
    name, error, estimate, extracted = worst
    lines.append(f"  count: {len(rows)}")
    lines.append(f"  worst error: {error:+.2f} ps at {name} (estimate {estimate:.2f} ps, extracted {extracted:.2f} ps)")
    lines.append(f"  99th percentile: {percentile(errors, 0.99):+.2f} ps")
    lines.append(f"  99.9th percentile: {percentile(errors, 0.999):+.2f} ps")
    lines.append(f"  mean: {sum(errors) / len(errors):+.2f} ps")
    lines.append(f"  most pessimistic: {errors[0]:+.2f} ps")
    for threshold in THRESHOLDS:
        count = sum(1 for value in errors if value > threshold)
        lines.append(f"  error over {threshold:.0f} ps: {count}")
    return lines


def main():
    if len(sys.argv) != 4:
        fail("usage: hold_error.py ESTIMATE EXTRACTED REPORT")
    estimate_path, extracted_path, report_path = sys.argv[1:]
    if os.path.exists(report_path):
        os.remove(report_path)
    estimate_header, estimates = read_slacks(estimate_path)
    extracted_header, extracted = read_slacks(extracted_path)

    # Join by endpoint name
    common = sorted(estimates.keys() & extracted.keys())
    only_estimate = sorted(estimates.keys() - extracted.keys())
    only_extracted = sorted(extracted.keys() - estimates.keys())
    if not common:
        fail(f"no endpoint is in both {estimate_path} and {extracted_path}")
    rows = []
    for name in common:
        estimate = estimates[name][1]
        final = extracted[name][1]
        rows.append((name, estimate - final, estimate, final))
    close = [row for row in rows if row[3] < CLOSE_SLACK]

    lines = ["hold estimate error at FF, endpoint by endpoint (written by flow/hold_error.py)"]
    lines += [f"estimate: {text}" for text in estimate_header[:2]]
    lines += [f"extracted: {text}" for text in extracted_header[:2]]
    lines.append("error: estimated slack minus extracted slack, positive where the estimate was optimistic")
    lines.append("percentiles: nearest rank")
    lines.append(f"endpoints: {len(estimates)} in the estimate, {len(extracted)} extracted, {len(common)} in both")
    for label, names in (("only in the estimate", only_estimate), ("only extracted", only_extracted)):
        shown = " ".join(names[:LISTED]) + (" ..." if len(names) > LISTED else "")
        lines.append(f"dropped, {label}: {len(names)}" + (f" ({shown})" if names else ""))
    lines.append("")
    lines += statistics("all endpoints in both", rows)
    lines.append("")
    lines += statistics(f"endpoints with extracted slack below {CLOSE_SLACK:.0f} ps", close)
    lines.append("")

    # Worst error by endpoint class
    lines.append("worst error by endpoint class")
    lines.append(f"  {'class':<12} {'all':>6} {'worst':>9} {f'<{CLOSE_SLACK:.0f} ps':>6} {'worst':>9}")
    kinds = sorted({extracted[name][0] for name in common})
    for kind in kinds:
        fields = []
        for subset in (rows, close):
            errors = [row[1] for row in subset if extracted[row[0]][0] == kind]
            fields.append(f"{len(errors):>6} " + (f"{max(errors):>+9.2f}" if errors else f"{'-':>9}"))
        lines.append(f"  {kind:<12} {' '.join(fields)}")
    lines.append("")

    # Largest errors among the endpoints that matter
    lines.append(f"largest errors below {CLOSE_SLACK:.0f} ps (error, estimate, extracted, endpoint)")
    for name, error, estimate, final in sorted(close, key=lambda row: -row[1])[:LISTED]:
        lines.append(f"  {error:+7.2f} {estimate:7.2f} {final:7.2f}  {name}")

    temporary = report_path + ".tmp"
    with open(temporary, "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(temporary, report_path)
    print("\n".join(lines))
    print(f"hold_error: written to {report_path}")


if __name__ == "__main__":
    main()
