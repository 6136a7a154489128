# ----------------------------------------------------------------------
# macro_clock_table.py
# SRAM clock arrivals of a level against A0's
# ----------------------------------------------------------------------

import argparse
import sys
import textwrap
from pathlib import Path

COLUMNS = ["pin", "macro", "driver", "driver_cell", "feed", "early", "late", "arrival", "slew"]


def fail(message):
    print(f"MACRO CLOCK TABLE ERROR: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------
# Reports of scripts/macro_clock_arrivals.tcl
# ----------------------------------------------------------------------

def read_report(path, corner):
    try:
        lines = path.read_text(encoding="latin-1").splitlines()
    except OSError as error:
        fail(f"{path} is unreadable: {error.strerror}")

    header = {}
    pins = {}
    columns_seen = False
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            if len(words) == 3 and words[1] in ("database", "corner", "parasitics", "constraints"):
                header[words[1]] = words[2]
            continue
        if words[0] == "MISSING":
            fail(f"{path} line {number}: {' '.join(words[1:])} has no clock arrival")
        if words == COLUMNS:
            columns_seen = True
            continue
        if not columns_seen or len(words) != len(COLUMNS):
            fail(f"{path} line {number}: cannot read '{line.strip()}'")
        row = dict(zip(COLUMNS, words))
        try:
            for column in ("early", "late", "arrival", "slew"):
                row[column] = float(row[column])
        except ValueError:
            fail(f"{path} line {number}: cannot read '{line.strip()}'")
        if row["pin"] in pins:
            fail(f"{path} line {number}: {row['pin']} is listed twice")
        pins[row["pin"]] = row

    if header.get("corner") != corner:
        fail(f"{path} is a report of corner {header.get('corner', 'none')}, not {corner}")
    if not pins:
        fail(f"{path} lists no SRAM clock pin")
    return header, pins


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def rst_table(titles, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(titles, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(titles), rule, *[line(row) for row in rows], rule])


def main():
    parser = argparse.ArgumentParser(description="Writes the SRAM clock arrivals of a level beside A0's as a reStructuredText table.")
    parser.add_argument("reference_slow", type=Path)
    parser.add_argument("reference_fast", type=Path)
    parser.add_argument("level_slow", type=Path)
    parser.add_argument("level_fast", type=Path)
    parser.add_argument("--labels", nargs=2, default=("A0", "C0"), metavar=("REFERENCE", "LEVEL"))
    parser.add_argument("--table", default="1", help="number of the table in its document")
    parser.add_argument("--output", type=Path, help="table file, or standard output")
    arguments = parser.parse_args()
    reference_label, level_label = arguments.labels

    reports = {
        (reference_label, "slow"): read_report(arguments.reference_slow, "slow"),
        (reference_label, "fast"): read_report(arguments.reference_fast, "fast"),
        (level_label, "slow"): read_report(arguments.level_slow, "slow"),
        (level_label, "fast"): read_report(arguments.level_fast, "fast"),
    }

    # Every report must list the same pins, or a pin would drop out of
    # the comparison unseen
    reference_pins = set(reports[(reference_label, "slow")][1])
    mismatches = []
    for (label, corner), (header, pins) in reports.items():
        for pin in sorted(reference_pins - set(pins)):
            mismatches.append(f"{pin} is missing from {label}'s {corner} report {header.get('database', '')}")
        for pin in sorted(set(pins) - reference_pins):
            mismatches.append(f"{pin} of {label}'s {corner} report is not an SRAM clock pin of {reference_label}")
    if mismatches:
        for line in mismatches:
            print(f"MACRO CLOCK TABLE ERROR: {line}")
        sys.exit(2)

    rows = []
    other_feeds = []
    differences = {"slow": [], "fast": []}
    for pin in sorted(reference_pins):
        level_row = reports[(level_label, "slow")][1][pin]
        reference_row = reports[(reference_label, "slow")][1][pin]
        if level_row["feed"] != reference_row["feed"]:
            other_feeds.append(pin)
        cells = [f"``{pin}``", level_row["driver_cell"], level_row["feed"]]
        for corner in ("slow", "fast"):
            before = reports[(reference_label, corner)][1][pin]["arrival"]
            after = reports[(level_label, corner)][1][pin]["arrival"]
            differences[corner].append(after - before)
            cells += [f"{before:.1f}", f"{after:.1f}", f"{after - before:+.1f}"]
        rows.append(cells)

    titles = ["Pin", f"{level_label} driver", f"{level_label} feed",
              f"{reference_label} SS", f"{level_label} SS", "Change SS",
              f"{reference_label} FF", f"{level_label} FF", "Change FF"]
    sources = ", ".join(str(path) for path in (arguments.reference_slow, arguments.reference_fast,
                                               arguments.level_slow, arguments.level_fast))
    summary = {corner: (min(values), max(values), sum(values) / len(values)) for corner, values in differences.items()}

    def paragraph(words):
        return textwrap.fill(words, width=76)

    if other_feeds:
        feeds = (f"Of the {len(rows)} pins, {len(other_feeds)} take their clock from another net than "
                 f"{reference_label}'s driver does.")
    else:
        feeds = f"Every pin takes its clock from the net that feeds {reference_label}'s driver of that pin."
    text = [
        paragraph(f".. Generated by scripts/macro_clock_table.py from {sources}.").replace("\n", "\n.. "),
        ".. Edit the script, not this file.",
        "",
        paragraph(f"Table {arguments.table} gives the rising clock arrival at every SRAM clock pin of "
                  f"{level_label} beside {reference_label}'s, in ps, at SS and FF on final parasitics with "
                  f"propagated clocks. Each arrival is the mean of the early and late arrivals under the 5% "
                  f"derate, and the change is {level_label}'s arrival less {reference_label}'s. The driver is "
                  f"the cell on {level_label}'s pin and the feed is the net on that cell's clock input."),
        "",
        f"Table {arguments.table}. SRAM clock arrivals of {level_label} and {reference_label}.",
        "",
        rst_table(titles, rows),
        "",
        paragraph(f"The change runs from {summary['slow'][0]:+.1f} to {summary['slow'][1]:+.1f} ps at SS "
                  f"(mean {summary['slow'][2]:+.1f} ps) and from {summary['fast'][0]:+.1f} to "
                  f"{summary['fast'][1]:+.1f} ps at FF (mean {summary['fast'][2]:+.1f} ps). {feeds}"),
    ]
    output = "\n".join(text) + "\n"
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(output)
        print(f"wrote {arguments.output}")
    else:
        sys.stdout.write(output)
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        low, high, mean = summary[corner]
        print(f"MACRO CLOCK TABLE: {len(rows)} pins, {level_label} less {reference_label} at {name} "
              f"from {low:+.1f} to {high:+.1f} ps, mean {mean:+.1f} ps")
    print(f"MACRO CLOCK TABLE: {len(other_feeds)} pins fed from another net than {reference_label}'s driver")


if __name__ == "__main__":
    main()
