#!/usr/bin/env python3
"""Exception list of the B0 frozen check, generated from the change's record.

Reads the record that flow/b0_eco.tcl writes (flow/b0_record.tcl): every
net whose wiring on V0 and M1 differs between A0's final database and
B0's, with both sides' objects there and the M1 shapes of its pins.
Each difference of a net is classified:

  new VIA12, inside pin P      a VIA12 that B0 adds, whose whole M1
                               enclosure lies inside the M1 shapes of
                               one pin P on the same net in B0
  removed VIA12, inside pin P  a VIA12 that A0 has and B0 lacks, whose
                               enclosure lay inside one pin P of the
                               net in A0
  removed VIA12, drawn again   a VIA12 that A0 has and B0 lacks, whose
                               every M1 box B0 draws again with the same
                               box as an M1 rectangle (on any net)
  enclosure drawn again        an M1 rectangle that B0 adds with the
                               box of an M1 enclosure of a VIA12 that
                               A0 has there and B0 lacks

A net whose differences are all of these kinds goes on the list. Any
other difference keeps the net off the list, and the script says which
net and why: an M1 wire, an enclosure outside its pin, a V0 change, a
change of another via or of the special wiring. The list is written as
the [frozen] except and reason of the B0 sign-off configuration.

Usage: b0_frozen_except.py RECORD OUTPUT.toml
Exit status 0 when the record was read in full and the list written,
2 when the record cannot be read (a missing file, an unparsed line, a
missing end line or a count that does not match).
"""

import argparse
import sys

KINDS = ("new VIA12, inside pin", "removed VIA12, inside pin", "removed VIA12, drawn again", "enclosure drawn again")


class RecordError(Exception):
    pass


def tcl_words(text):
    """Splits one line written by Tcl's puts of lists into words, with
    braced words kept whole and returned without their outer braces."""
    words = []
    i = 0
    n = len(text)
    while i < n:
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 0
            j = i
            while j < n:
                if text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                j += 1
            if depth != 0:
                raise RecordError("unbalanced braces")
            words.append(text[i + 1:j])
            i = j + 1
            if i < n and not text[i].isspace():
                raise RecordError("a braced word runs into the next")
        else:
            j = i
            while j < n and not text[j].isspace():
                if text[j] in "{}\"":
                    raise RecordError("a quote or brace inside a bare word")
                j += 1
            words.append(text[i:j])
            i = j
    return words


def parse_boxes(text):
    boxes = []
    for item in tcl_words(text):
        parts = tcl_words(item)
        if len(parts) != 5:
            raise RecordError("a via box is not layer and four numbers")
        boxes.append((parts[0],) + tuple(int(v) for v in parts[1:]))
    return tuple(sorted(boxes))


def read_record(path):
    nets = {}
    order = []
    units = None
    end = None
    try:
        handle = open(path)
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if end is not None:
                raise RecordError(f"{path}:{number}: a line after the end line")
            try:
                words = tcl_words(line)
                kind = words[0]
                if kind == "units":
                    units = int(words[1])
                elif kind == "end":
                    end = int(words[1])
                elif kind == "net":
                    if len(words) != 6 or words[2] != "a0_net" or words[4] != "b0_net":
                        raise RecordError("a net line is not name, a0_net and b0_net")
                    name = words[1]
                    if name in nets:
                        raise RecordError(f"net {name} twice")
                    nets[name] = {"a0_net": words[3] == "1", "b0_net": words[5] == "1",
                                  "a0": set(), "b0": set(), "a0_pin": {}, "b0_pin": {}}
                    order.append(name)
                elif kind in ("a0", "b0"):
                    name = words[1]
                    if name not in nets:
                        raise RecordError(f"object of net {name} before its net line")
                    what = words[2]
                    if what == "via":
                        if len(words) != 7:
                            raise RecordError("a via is not name, x, y and boxes")
                        item = ("via", words[3], int(words[4]), int(words[5]), parse_boxes(words[6]))
                    elif what in ("wire", "swire", "svia"):
                        if len(words) != 8:
                            raise RecordError(f"a {what} is not a layer or via and four numbers")
                        item = (what, words[3]) + tuple(int(v) for v in words[4:8])
                    else:
                        raise RecordError(f"unknown object {what}")
                    nets[name][kind].add(item)
                elif kind in ("a0_pin", "b0_pin"):
                    name = words[1]
                    if name not in nets or len(words) != 7:
                        raise RecordError("a pin line is not net, pin and four numbers")
                    nets[name][kind].setdefault(words[2], []).append(tuple(int(v) for v in words[3:7]))
                else:
                    raise RecordError(f"unknown line kind {kind}")
            except (RecordError, ValueError, IndexError) as error:
                raise RecordError(f"{path}:{number}: unparsed line ({error}): {line}")
    if units is None:
        raise RecordError(f"{path}: no units line")
    if end is None:
        raise RecordError(f"{path}: no end line, so the record is cut short")
    if end != len(nets):
        raise RecordError(f"{path}: the end line counts {end} nets, the record holds {len(nets)}")
    return units, order, nets


def covered(box, rects):
    """Whether a box lies wholly inside the union of rectangles."""
    x0, y0, x1, y1 = box
    if x0 >= x1 or y0 >= y1:
        return False
    xs = sorted({x0, x1} | {v for r in rects for v in (r[0], r[2]) if x0 < v < x1})
    ys = sorted({y0, y1} | {v for r in rects for v in (r[1], r[3]) if y0 < v < y1})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if not any(r[0] <= xa and xb <= r[2] and r[1] <= ya and yb <= r[3] for r in rects):
                return False
    return True


def pin_holding(boxes, pins):
    """The pin whose M1 shapes hold every M1 box, or None."""
    m1 = [b[1:] for b in boxes if b[0] == "M1"]
    if not m1 or any(b[0] != "M1" for b in boxes):
        return None
    for pin in sorted(pins):
        if all(covered(b, pins[pin]) for b in m1):
            return pin
    return None


def classify(units, order, nets):
    """Per net: the list of (kind, detail) of allowed differences, and
    the list of reasons that keep it off the exception list."""
    def um(v):
        return f"{v / units:g}"

    # M1 rectangles that B0 adds, and M1 boxes of VIA12 that A0 has and
    # B0 lacks, over all nets
    added_rects = {}
    removed_boxes = {}
    for name in order:
        net = nets[name]
        for item in net["b0"] - net["a0"]:
            if item[0] == "wire" and item[1] == "M1":
                added_rects.setdefault(item[2:], []).append(name)
        for item in net["a0"] - net["b0"]:
            if item[0] == "via" and item[1] == "VIA12":
                for box in item[4]:
                    if box[0] == "M1":
                        removed_boxes.setdefault(box[1:], []).append(name)

    result = {}
    for name in order:
        net = nets[name]
        allowed = []
        refused = []
        for item in sorted(net["b0"] - net["a0"]):
            where = f"at {um(item[2])} {um(item[3])}" if item[0] == "via" else \
                f"at {um(item[2])} {um(item[3])} {um(item[4])} {um(item[5])}"
            if item[0] == "via" and item[1] == "VIA12":
                pin = pin_holding(item[4], net["b0_pin"])
                if pin:
                    allowed.append((KINDS[0], f"{where} in {pin}"))
                else:
                    refused.append(f"new VIA12 {where}: enclosure outside its pin")
            elif item[0] == "wire" and item[1] == "M1":
                if item[2:] in removed_boxes:
                    allowed.append((KINDS[3], f"{where}, of a VIA12 of {', '.join(sorted(set(removed_boxes[item[2:]])))}"))
                else:
                    refused.append(f"new M1 wire {where}")
            elif item[0] in ("wire", "swire") and item[1] == "V0":
                refused.append(f"V0 change: new V0 shape {where}")
            else:
                refused.append(f"new {item[0]} {item[1]} {where}: not a VIA12 or an M1 rectangle")
        for item in sorted(net["a0"] - net["b0"]):
            where = f"at {um(item[2])} {um(item[3])}" if item[0] == "via" else \
                f"at {um(item[2])} {um(item[3])} {um(item[4])} {um(item[5])}"
            if item[0] == "via" and item[1] == "VIA12":
                pin = pin_holding(item[4], net["a0_pin"])
                if pin:
                    allowed.append((KINDS[1], f"{where} in {pin}"))
                elif all(box[0] == "M1" and box[1:] in added_rects for box in item[4]) and item[4]:
                    drawn_on = sorted({n for box in item[4] for n in added_rects[box[1:]]})
                    allowed.append((KINDS[2], f"{where} on {', '.join(drawn_on)}"))
                else:
                    refused.append(f"removed VIA12 {where}: enclosure outside its pin and not drawn again")
            elif item[0] == "wire" and item[1] == "M1":
                refused.append(f"removed M1 wire {where}")
            elif item[0] in ("wire", "swire") and item[1] == "V0":
                refused.append(f"V0 change: removed V0 shape {where}")
            else:
                refused.append(f"removed {item[0]} {item[1]} {where}: not a VIA12")
        if any(item[0] == "via" and any(box[0] == "V0" for box in item[4])
               for item in net["a0"] ^ net["b0"]):
            refused.append("V0 change: a via with a V0 box")
        if not allowed and not refused:
            refused.append("differs in the record, but by no object")
        result[name] = (allowed, refused)
    return result


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


REASON = ("B0 connects spares by metal alone; each net listed differs on V0 and M1 only by new VIA12 whose "
          "whole M1 enclosure lies inside an M1 shape of a pin on the same net, by removed VIA12 whose "
          "enclosure lay inside its pin, or by removed VIA12 whose enclosure is drawn again with the same "
          "box; the list is generated from the change's record by scripts/b0_frozen_except.py, and the M1 "
          "and V0 masks are measured by the layer comparison of the GDS (make compare-layers), which must "
          "find no layer below V1 differing")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("record")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        units, order, nets = read_record(args.record)
    except RecordError as error:
        print(f"EXCEPT LIST ERROR: {error}")
        return 2
    result = classify(units, order, nets)
    listed = [name for name in order if not result[name][1]]
    left = [name for name in order if result[name][1]]
    counts = {kind: 0 for kind in KINDS}
    for name in order:
        allowed, refused = result[name]
        print(f"{'listed' if not refused else 'LEFT OFF'}  {name}")
        for kind, detail in allowed:
            counts[kind] += 1
            print(f"    {kind}: {detail}")
        for reason in refused:
            print(f"    not allowed: {reason}")
    listed_counts = {kind: sum(1 for name in listed for k, _ in result[name][0] if k == kind) for kind in KINDS}
    lines = [
        "# ----------------------------------------------------------------------",
        "# iasi_scr_b0.except.toml",
        "# Exception list of the B0 frozen check (layer items)",
        "# ----------------------------------------------------------------------",
        "",
        "# Generated by scripts/b0_frozen_except.py from the record of V0 and M1",
        "# that flow/b0_eco.tcl writes; do not edit. make b0-except writes it",
        "# into the B0 build, make b0-except-check compares that with this",
        "# committed file, and make b0-except-record copies it here.",
    ]
    lines += [
        f"# {len(order)} nets differ on V0 and M1; {len(listed)} are listed, {len(left)} left off.",
        "# Differences of the listed nets: " + "; ".join(f"{kind}: {listed_counts[kind]}" for kind in KINDS) + ".",
        "",
        "[frozen]",
        "except = [",
    ]
    for name in listed:
        kinds = sorted({k for k, _ in result[name][0]})
        lines.append(f"    {toml_string(name)},  # " + "; ".join(
            f"{k}: {sum(1 for kk, _ in result[name][0] if kk == k)}" for k in kinds))
    lines.append("]")
    lines.append(f"reason = {toml_string(REASON)}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"nets differing on V0 and M1: {len(order)}; listed: {len(listed)}; left off: {len(left)}")
    print("differences of the listed nets: " + "; ".join(f"{kind}: {listed_counts[kind]}" for kind in KINDS))
    for name in left:
        print(f"left off: {name}: {'; '.join(result[name][1])}")
    print(f"written: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
