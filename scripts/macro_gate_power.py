#!/usr/bin/env python3
# ----------------------------------------------------------------------
# macro_gate_power.py
# SRAM clock-pin enable shares and power
# ----------------------------------------------------------------------

import argparse
import gzip
import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    if path.suffix == ".gz":
        return gzip.decompress(path.read_bytes()).decode()
    return path.read_text()


def tcl_unquote(word):
    return re.sub(r"\\(.)", r"\1", word)


# ----------------------------------------------------------------------
# Power script
# ----------------------------------------------------------------------

def power_script(folder):
    text = read_text(folder / "power" / "power.tcl")
    found = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    if not found:
        raise Missing("power/power.tcl sets no ::so::libs")
    libraries = []
    for word in re.findall(r'"((?:[^"\\]|\\.)*)"', found[1]):
        path = Path(tcl_unquote(word))
        if not path.is_file():
            path = folder / "power" / path.name
        if not path.is_file():
            raise Missing(f"Liberty file {word} of power/power.tcl is missing")
        libraries.append(path)
    return libraries


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

BRACE = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for found in BRACE.finditer(text, text.index("{", start)):
        depth += 1 if found[0] == "{" else -1
        if depth == 0:
            return found.start()
    raise Missing("a Liberty group is not closed")


def energy_scale(text):
    load = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', text)
    volts = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(m?V)"?', text)
    if not load or not volts:
        raise Missing("a macro Liberty file gives no capacitive_load_unit or voltage_unit")
    farads = float(load[1]) * {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}[load[2].lower()]
    volt = float(volts[1]) * (1e-3 if volts[2] == "mV" else 1.0)
    return farads * volt * volt


def read_cells(libraries, wanted):
    """Pins of each wanted cell: direction, clock flag and, on SRAM clock pins, joules a transition."""
    cells = {}
    for path in libraries:
        text = read_text(path)
        starts = [(found.start(), found[1]) for found in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            memory = re.search(r'\bmemory\s*\(', body) is not None
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                block = body[pin.end() - 1:group_end(body, pin.end() - 1) + 1]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', block)
                entry = {"direction": direction[1] if direction else "",
                         "clock": re.search(r'\bclock\s*:\s*true', block) is not None}
                if entry["clock"] and memory:
                    tables = re.findall(r'(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)', block)
                    values = [float(value) for table in tables for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', table)]
                    if not values:
                        raise Missing(f"clock pin {name}/{pin[1]} in {path.name} has no internal power table")
                    entry["joules"] = sum(values) / len(values) * energy_scale(text)
                pins[pin[1]] = entry
            cells[name] = {"memory": memory, "pins": pins}
    return cells


# ----------------------------------------------------------------------
# Final netlist
# ----------------------------------------------------------------------

NAME = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'
INSTANCE = re.compile(rf'^\s*([A-Za-z_][\w$]*)\s+({NAME})\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(rf'\.({NAME})\s*\(\s*({NAME})?\s*\)')


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', read_text(path), flags=re.S)
    instances, ports = {}, set()
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            ports.update(plain(word) for word in re.findall(NAME, words[1]))
            continue
        if words[0] in ("module", "endmodule", "wire", "assign", "supply0", "supply1"):
            continue
        found = INSTANCE.match(statement)
        if found:
            pins = {plain(pin): plain(net) for pin, net in CONNECTION.findall(found[3]) if net}
            instances[plain(found[2])] = {"cell": found[1], "pins": pins}
    return instances, ports


# ----------------------------------------------------------------------
# Activity and instance power
# ----------------------------------------------------------------------

ACTIVITY = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            break
        found = ACTIVITY.match(line)
        if found:
            rates[tcl_unquote(found[1])] = (float(found[2]), float(found[3]))
        elif line.strip():
            raise Missing(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not rates:
        raise Missing(f"{path} holds no activity")
    return rates


def read_instances(path):
    rows = read_text(path).splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Missing(f"{path} does not begin with the power check's header")
    power = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 6:
            raise Missing(f"{path}:{number}: unparsed row")
        power[fields[0]] = {"cell": fields[1], "internal": float(fields[2]), "total": float(fields[5])}
    return power


def activity_name(instance, pin):
    return f"{instance}/{pin}".replace("/", ".")


def pin_rate(rates, instance, pin):
    name = activity_name(instance, pin)
    if name not in rates:
        raise Missing(f"pin {instance}/{pin} has no activity")
    return rates[name][0]


def instance_power(power, instance):
    if instance not in power:
        raise Missing(f"instance {instance} is not in power/instances.tsv")
    return power[instance]


# ----------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------

def power_window(folder, rates, clock):
    command = read_text(folder / "activity" / "run.log.cmd")
    plusargs = dict(re.findall(r'\+(\w+)=(\S+)', command))
    report = json.loads(read_text(folder / "report.json"))
    checks = dict(report["checks"]) if isinstance(report["checks"], list) else report["checks"]
    if "power" not in checks or "workload_ns" not in checks["power"].get("figures", {}):
        raise Missing("report.json holds no power check with workload_ns")
    power = checks["power"]
    length = power["figures"]["workload_ns"]["value"]
    start = float(plusargs.get("so_from_ns", 0.0))
    end = float(plusargs["so_to_ns"]) if "so_to_ns" in plusargs else start + length
    total = next((item["text"] for item in power.get("items", []) if item["name"] == "total"), None)
    if total is None:
        raise Missing("report.json's power check has no total item")
    if clock not in rates:
        raise Missing(f"clock port {clock} has no activity")
    cycles = rates[clock][0] / 2.0 * length * 1e-9
    run = " ".join(f"+{key}={value}" for key, value in plusargs.items() if not key.startswith("so_"))
    return {"start": start, "end": end, "cycles": cycles, "run": run, "total": total,
            "power_mw": power["figures"]["power_mw"]["value"]}


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def collect(folder, clock, pins_expected):
    libraries = power_script(folder)
    instances, ports = read_netlist(folder / "layout" / "final.v")
    cells = read_cells(libraries, {instance["cell"] for instance in instances.values()})
    memories = {name: cell for name, cell in cells.items() if cell["memory"]}
    if not memories:
        raise Missing("no Liberty file of power/power.tcl holds a memory cell")

    clock_pins = []
    for name in sorted(instances):
        cell = instances[name]["cell"]
        if cell not in memories:
            continue
        for pin, entry in sorted(memories[cell]["pins"].items()):
            if not entry["clock"]:
                continue
            if pin not in instances[name]["pins"]:
                raise Missing(f"clock pin {name}/{pin} is not connected in layout/final.v")
            clock_pins.append((name, cell, pin, instances[name]["pins"][pin], entry["joules"]))
    if len(clock_pins) != pins_expected:
        raise Missing(f"{len(clock_pins)} SRAM clock pins found in layout/final.v, {pins_expected} expected")

    nets = {net for *_, net, _ in clock_pins}
    loads = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if net in nets:
                loads.setdefault(net, []).append((name, instance["cell"], pin))

    rates = read_activity(folder / "activity" / "activity.tcl")
    power = read_instances(folder / "power" / "instances.tsv")
    window = power_window(folder, rates, clock)
    clock_rate = rates[clock][0]

    rows = []
    for macro, cell, pin, net, joules in clock_pins:
        drivers = []
        for name, driver_cell, driver_pin in loads.get(net, []):
            if driver_cell not in cells or driver_pin not in cells[driver_cell]["pins"]:
                raise Missing(f"cell {driver_cell} of {name} or its pin {driver_pin} is in no Liberty file")
            if cells[driver_cell]["pins"][driver_pin]["direction"] == "output":
                drivers.append((name, driver_cell, driver_pin))
        if net in ports:
            drivers.append((net, "port", ""))
        if len(drivers) != 1:
            raise Missing(f"net {net} of {macro}/{pin} has {len(drivers)} drivers")
        gate, gate_cell, _ = drivers[0]
        rate = pin_rate(rates, macro, pin)
        rows.append({
            "macro": macro, "cell": cell, "pin": pin, "gate": gate, "gate_cell": gate_cell,
            "share": rate / clock_rate,
            "pin_mw": rate * joules * 1e3,
            "gate_mw": 0.0 if gate_cell == "port" else instance_power(power, gate)["total"] * 1e3,
            "macro_mw": instance_power(power, macro)["total"] * 1e3,
        })
    return rows, window


def grid(columns, rows, spans):
    """A grid table in which the columns of spans run down rows of one group."""
    widths = [max(len(title), *(len(row[0][index]) for row in rows)) for index, (title, _) in enumerate(columns)]

    # A joint is a corner where a rule meets it, and a plain border between two spanned cells.
    def line(character, keep=()):
        ruled = [index not in keep for index in range(len(widths))]
        joints = ["+" if ruled[0] else "|"]
        joints += ["+" if ruled[index] or ruled[index + 1] else "|" for index in range(len(widths) - 1)]
        joints += ["+" if ruled[-1] else "|"]
        segments = [(character if ruled[index] else " ") * (width + 2) for index, width in enumerate(widths)]
        return "".join(joint + segment for joint, segment in zip(joints, segments)) + joints[-1]

    def cells(values):
        return "|" + "|".join(f" {value:{'>' if align == 'r' else '<'}{width}} "
                              for value, width, (_, align) in zip(values, widths, columns)) + "|"

    output = [line("-"), cells([title for title, _ in columns]), line("=")]
    for index, (values, group) in enumerate(rows):
        output.append(cells(values))
        following = rows[index + 1][1] if index + 1 < len(rows) else None
        output.append(line("-", spans if following == group else ()))
    return output


def table(rows, window, folder):
    columns = [("Macro instance", "l"), ("Cell", "l"), ("Pin", "l"), ("Gate instance", "l"), ("Gate cell", "l"),
               ("Share", "r"), ("Pin (mW)", "r"), ("Gate (mW)", "r"), ("Macro (mW)", "r")]
    lines, seen = [], set()
    for row in rows:
        first = row["macro"] not in seen
        seen.add(row["macro"])
        lines.append(([row["macro"] if first else "", row["cell"] if first else "", row["pin"], row["gate"],
                       row["gate_cell"], f"{row['share']:.4f}", f"{row['pin_mw']:.3f}", f"{row['gate_mw']:.4f}",
                       f"{row['macro_mw']:.3f}" if first else ""], row["macro"]))
    gates = {row["gate"]: row["gate_mw"] for row in rows}
    macros = {row["macro"]: row["macro_mw"] for row in rows}
    mean = sum(row["share"] for row in rows) / len(rows)
    lines.append((["Total", f"{len(macros)} macros", f"{len(rows)} pins", f"{len(gates)} gates", "",
                   f"{mean:.4f}", f"{sum(row['pin_mw'] for row in rows):.3f}", f"{sum(gates.values()):.4f}",
                   f"{sum(macros.values()):.3f}"], "total"))

    output = [
        f".. Generated by scripts/macro_gate_power.py from {folder}; do not edit.",
        "",
        f"The power check ran {window['run']} on the final netlist and counted its activity from "
        f"{window['start']:,.1f} to {window['end']:,.1f} ns, which is {window['cycles']:,.0f} clock cycles. "
        f"It gave {window['power_mw']:.1f} mW in all. "
        "The table gives, for each SRAM clock pin, the cell that drives it and the share of clock cycles "
        "with a rising edge on the pin. "
        "Pin power is the Liberty clock-pin energy times the pin's transitions, and gate and macro power "
        "come from the power check's instances.tsv, without the fixed macro power of the limits. "
        "The share in the total row is the mean over the pins.",
        "",
    ]
    return "\n".join(output + grid(columns, lines, spans={0, 1, 8}) + [""])


def main():
    parser = argparse.ArgumentParser(description="SRAM clock-pin enable shares and power from a sign-off output folder")
    parser.add_argument("folder", type=Path, help="sign-off output folder, e.g. build/signoff/iasi_scr_c0")
    parser.add_argument("-o", "--output", type=Path, help="reStructuredText file to write (default: standard output)")
    parser.add_argument("--clock", default="clk", help="clock port of the SRAMs")
    parser.add_argument("--pins", type=int, default=26, help="SRAM clock pins expected")
    arguments = parser.parse_args()

    try:
        rows, window = collect(arguments.folder, arguments.clock, arguments.pins)
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"macro_gate_power: {error}", file=sys.stderr)
        return 2
    text = table(rows, window, arguments.folder)
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
