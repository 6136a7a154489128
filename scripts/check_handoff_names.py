# ----------------------------------------------------------------------
# check_handoff_names.py
# Cell names shared between levels' hand-off views
# ----------------------------------------------------------------------

import argparse
import re
import struct
import sys
from pathlib import Path


def fail(message):
    print(f"HANDOFF NAMES ERROR: {message}")
    sys.exit(2)


def read_text(path):
    try:
        return path.read_text(encoding="latin-1")
    except OSError as error:
        fail(f"{path} is unreadable: {error.strerror}")


# ----------------------------------------------------------------------
# Definitions in each view
# ----------------------------------------------------------------------

# Each reader returns (namespace, name, what) for every definition.
# Cells, modules and layout structures share one namespace, because a
# parent binds them to each other by name.

LEF_COMMENT = re.compile(r"#[^\n]*")
LEF_MACRO   = re.compile(r"^\s*MACRO\s+(\S+)", re.MULTILINE)


def lef_names(path):
    text = LEF_COMMENT.sub("", read_text(path))
    return [("cell", name, "LEF macros") for name in LEF_MACRO.findall(text)]


LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.DOTALL)
LIBERTY_GROUP   = re.compile(r'^\s*(library|cell)\s*\(\s*"?([^"\s)]+)"?\s*\)', re.MULTILINE)


def liberty_names(path):
    text = LIBERTY_COMMENT.sub(" ", read_text(path))
    names = []
    for group, name in LIBERTY_GROUP.findall(text):
        if group == "library":
            names.append(("library", name, "Liberty libraries"))
        else:
            names.append(("cell", name, "Liberty cells"))
    if names and not any(namespace == "library" for namespace, _, _ in names):
        fail(f"{path} has no library group")
    return names


# Strings are matched first so that a comment marker inside one is kept
VERILOG_COMMENT = re.compile(r'"(?:\\.|[^"\\])*"|//[^\n]*|/\*.*?\*/', re.DOTALL)
VERILOG_MODULE  = re.compile(r"^\s*(?:macro)?module\s+(\\\S+|[A-Za-z_][\w$]*)", re.MULTILINE)


def netlist_names(path):
    text = VERILOG_COMMENT.sub(lambda match: match.group(0) if match.group(0).startswith('"') else " ",
                               read_text(path))
    names = []
    for name in VERILOG_MODULE.findall(text):
        # An escaped identifier of plain characters is the same name
        if name.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", name[1:]):
            name = name[1:]
        names.append(("cell", name, "modules"))
    return names


# GDSII record types
HEADER  = 0x00
ENDLIB  = 0x04
STRNAME = 0x06
SNAME   = 0x12


# Only the top structures of a layout count. The kit's cells and macros
# are copied into every level's layout as structures of their own, and
# they are the same cells in every level, so they cannot clash.
def layout_names(path):
    try:
        data = path.read_bytes()
    except OSError as error:
        fail(f"{path} is unreadable: {error.strerror}")

    defined = []
    referenced = set()
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            fail(f"{path} has a broken GDSII record at byte {position}")
        if position == 0 and record != HEADER:
            fail(f"{path} is not a GDSII stream")
        if record in (STRNAME, SNAME):
            name = data[position + 4:position + length].rstrip(b"\0").decode("latin-1")
            if record == STRNAME:
                defined.append(name)
            else:
                referenced.add(name)
        elif record == ENDLIB:
            ended = True
            break
        position += length

    if not ended:
        fail(f"{path} ends before its ENDLIB record")
    return [("cell", name, "top structures") for name in defined if name not in referenced]


VIEW_KINDS = (
    (".lef", "LEF view",     lef_names),
    (".lib", "Liberty view", liberty_names),
    (".v",   "netlist",      netlist_names),
    (".gds", "layout",       layout_names),
)


# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

# A level is one views folder. Every folder must hold at least one view
# of each kind, and every view must define at least one name.
def read_level(folder):
    if not folder.is_dir():
        fail(f"{folder} is missing or is not a folder")

    names = {}
    counts = {}
    for suffix, kind, reader in VIEW_KINDS:
        paths = sorted(folder.glob(f"*{suffix}"))
        if not paths:
            fail(f"{folder} has no {kind} (*{suffix})")
        for path in paths:
            definitions = reader(path)
            if not definitions:
                fail(f"{path} defines no cell, module or library")
            for namespace, name, what in definitions:
                names.setdefault((namespace, name), []).append(path.name)
                counts.setdefault(what, set()).add(name)
    return names, counts


def main():
    parser = argparse.ArgumentParser(description="Fails on a cell, module or library name that two levels' views define.")
    parser.add_argument("folders", nargs="+", type=Path, help="views folder of each level")
    arguments = parser.parse_args()
    if len(arguments.folders) < 2:
        fail("at least two views folders are needed")

    levels = []
    for folder in arguments.folders:
        names, counts = read_level(folder)
        cells = sorted(name for namespace, name in names if namespace == "cell")
        summary = ", ".join(f"{what} {len(found)}" for what, found in counts.items())
        print(f"{folder}: {summary} (cells {' '.join(cells)})")
        levels.append((folder, names))

    # Names of one level may repeat across its own views (the slow and
    # fast Liberty views name one cell), so only levels are counted
    owners = {}
    for index, (folder, names) in enumerate(levels):
        for definition, files in names.items():
            owners.setdefault(definition, []).append((index, folder, files))

    clashes = 0
    for (namespace, name), places in sorted(owners.items()):
        if len(places) < 2:
            continue
        clashes += 1
        where = " and ".join(f"{folder} ({', '.join(sorted(set(files)))})" for _, folder, files in places)
        print(f"HANDOFF NAMES CLASH: {namespace} {name} in {where}")
    if clashes:
        sys.exit(1)

    cells = sum(1 for namespace, _ in owners if namespace == "cell")
    libraries = sum(1 for namespace, _ in owners if namespace == "library")
    print(f"HANDOFF NAMES DISTINCT: {len(levels)} levels, {cells} cell and module names and "
          f"{libraries} library names, each in one level")


if __name__ == "__main__":
    main()
