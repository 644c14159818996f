#!/usr/bin/env python3
import argparse
import gzip
import re
import shutil
import struct
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

# The Liberty reader is kit_update's. No bytecode cache is written into flow/.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_update import KitError, parse_liberty  # noqa: E402

# The cell views of the L, R and SL flavours that sign-off reads from the
# kit: the cell LEF and GDS of each flavour, and five Liberty groups of each
# flavour at each corner. The technology LEF holds no master and is read from
# the kit as it is. The kit has no SPICE netlist of its cells, so a netlist
# is reduced only when one is given.
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ["SS", "TT", "FF"]
LEF_VIEW = "lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef"
GDS_VIEW = "gds/asap7sc7p5t_28_{flavour}_220121a.gds"

# Sign-off reads these releases. The kit also holds a later SIMPLE RVT FF
# view (250407), which it does not read.
LIBERTY_GROUPS = {
    "AO": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "OA": "211120.lib.gz",
    "SEQ": "220123.lib",
    "SIMPLE": "211120.lib.gz",
}
LIBERTY_VIEW = "lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}"

MASTER = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
MASTER_WORD = re.compile(r"(?<![\w$])\w+_ASAP7_75t_(?:L|R|SL)(?![\w$])")
MARKER = "views.txt"


def liberty_views(flavour, corner):
    return [LIBERTY_VIEW.format(group=group, vt=FLAVOURS[flavour], corner=corner, release=release)
            for group, release in LIBERTY_GROUPS.items()]


def flavour_of(name):
    return MASTER.match(name).group(1)


def read_banned(path):
    names = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise KitError(f"{path}: cannot read ({error})")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if not MASTER.match(text):
            raise KitError(f"{path}:{number}: '{text}' is not a master name of the kit's pattern")
        names.append(text)
    if not names:
        raise KitError(f"{path}: names no master")
    return set(names)


def still_named(text, banned, where):
    # Any word left that names a removed master is a reference to it.
    for match in MASTER_WORD.finditer(text):
        if match.group(0) in banned:
            line = text.count("\n", 0, match.start()) + 1
            raise KitError(f"{where}:{line}: {match.group(0)} is removed, but is still named here")


def cut_lines(lines, spans):
    # Removes whole lines, and a blank line after a block that one before
    # it already separates from its neighbour.
    keep = [True] * len(lines)
    for first, last in spans:
        for index in range(first, last + 1):
            keep[index] = False
        after = last + 1
        if after < len(lines) and not lines[after].strip() and first > 0 and not lines[first - 1].strip():
            keep[after] = False
    return "".join(line for line, kept in zip(lines, keep) if kept)


# LEF
# A cell LEF holds statements, which end with a semicolon, and blocks:
# MACRO, SITE and PIN with a name, PORT and OBS without.
def read_lef_blocks(text, where):
    lines = text.splitlines(keepends=True)
    stack = []
    macros = {}
    ended = False
    for number, line in enumerate(lines):
        statement = line.split("#", 1)[0].strip()
        if not statement:
            continue
        if ended:
            raise KitError(f"{where}:{number + 1}: text after END LIBRARY")
        words = statement.split()
        if words[0] == "END":
            name = words[1] if len(words) == 2 else None
            if len(words) > 2:
                raise KitError(f"{where}:{number + 1}: line not understood: '{statement}'")
            if not stack:
                if name != "LIBRARY":
                    raise KitError(f"{where}:{number + 1}: '{statement}' closes no block")
                ended = True
                continue
            keyword, opened, first = stack.pop()
            if name != opened:
                raise KitError(f"{where}:{number + 1}: '{statement}' inside {keyword} {opened or ''}")
            if keyword == "MACRO":
                if opened in macros:
                    raise KitError(f"{where}:{number + 1}: MACRO {opened} a second time")
                macros[opened] = (first, number)
        elif statement.endswith(";"):
            continue
        elif words[0] in ("MACRO", "SITE", "PIN") and len(words) == 2:
            if words[0] != "PIN" and stack:
                raise KitError(f"{where}:{number + 1}: {words[0]} inside {stack[-1][0]} {stack[-1][1]}")
            stack.append((words[0], words[1], number))
        elif words[0] in ("PORT", "OBS") and len(words) == 1:
            stack.append((words[0], None, number))
        else:
            raise KitError(f"{where}:{number + 1}: line not understood: '{statement}'")
    if stack:
        raise KitError(f"{where}: ends inside {stack[-1][0]} {stack[-1][1] or ''}")
    if not ended:
        raise KitError(f"{where}: no END LIBRARY")
    return lines, macros


def reduce_lef(source, target, banned):
    try:
        text = source.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise KitError(f"{source}: cannot read ({error})")
    lines, macros = read_lef_blocks(text, source)
    removed = sorted(set(macros) & banned)
    reduced = cut_lines(lines, [macros[name] for name in removed])

    _, left = read_lef_blocks(reduced, target)
    if set(left) != set(macros) - banned:
        raise KitError(f"{target}: the reduced view does not hold the other macros")
    still_named(reduced, banned, target)
    target.write_text(reduced)
    return {"view": source.name, "kind": "lef", "masters": set(macros), "removed": removed}


# LIBERTY
# Cell groups directly inside the library group are cut out as text, so the
# rest of the file keeps every byte. Strings and comments are skipped when
# braces are counted.
LIBERTY_SCAN = re.compile(r'"(?:[^"\\]|\\.)*"|"|/\*.*?\*/|/\*|\{|\}|\bcell\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', re.S)


def liberty_cells(text, where):
    depth = 0
    opened = None
    cells = {}
    for match in LIBERTY_SCAN.finditer(text):
        token = match.group(0)
        if token in ('"', "/*"):
            line = text.count("\n", 0, match.start()) + 1
            raise KitError(f"{where}:{line}: unterminated {'string' if token == chr(34) else 'comment'}")
        if token[0] in '"/':
            continue
        if token == "}":
            depth -= 1
            if depth < 0:
                line = text.count("\n", 0, match.start()) + 1
                raise KitError(f"{where}:{line}: unbalanced braces")
            if opened and depth == 1:
                name, start = opened
                if name in cells:
                    raise KitError(f"{where}: cell {name} a second time")
                cells[name] = (start, match.end())
                opened = None
            continue
        if match.group(1) is not None and depth == 1:
            opened = (match.group(1), match.start())
        depth += 1
    if depth != 0:
        raise KitError(f"{where}: {depth} groups left open")
    return cells


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as channel:
            return channel.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise KitError(f"{path}: cannot read ({error})")


def write_text(path, text):
    if path.suffix == ".gz":
        # No name or date in the header, so equal text gives an equal file
        with open(path, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as channel:
            channel.write(text.encode())
    else:
        path.write_text(text)


def reduce_liberty(source, target, banned):
    text = read_text(source)
    parsed = {cell.arguments[0] for cell in parse_liberty(source).children("cell")}
    cells = liberty_cells(text, source)
    if set(cells) != parsed:
        raise KitError(f"{source}: cell groups found differ from the parsed ones: "
                       f"{' '.join(sorted(set(cells) ^ parsed)[:5])}")

    lines = text.splitlines(keepends=True)
    starts = [0]
    for line in lines:
        starts.append(starts[-1] + len(line))
    spans = []
    removed = sorted(set(cells) & banned)
    for name in removed:
        start, end = cells[name]
        first = text.count("\n", 0, start)
        last = text.count("\n", 0, end)
        if text[starts[first]:start].strip() or text[end:starts[last + 1]].strip():
            raise KitError(f"{source}:{first + 1}: cell {name} shares a line with other text")
        spans.append((first, last))
    reduced = cut_lines(lines, spans)

    left = liberty_cells(reduced, target)
    if set(left) != set(cells) - banned:
        raise KitError(f"{target}: the reduced view does not hold the other cells")
    still_named(reduced, banned, target)
    write_text(target, reduced)
    return {"view": source.name, "kind": "lib", "masters": set(cells), "removed": removed}


# GDS
BGNLIB = 0x0102
BGNSTR = 0x0502
STRNAME = 0x0606
ENDLIB = 0x0400


def gds_records(data, where):
    index = 0
    while index < len(data):
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4 or index + length > len(data):
            raise KitError(f"{where}: broken record at byte {index}")
        yield index, kind, length
        if kind == ENDLIB:
            return
        index += length
    raise KitError(f"{where}: no ENDLIB")


def keep_dates(source, target):
    # KLayout stamps the library and each structure with the time of the
    # write, so the kit's dates are put back.
    data = source.read_bytes()
    library = None
    dates = {}
    for index, kind, length in gds_records(data, source):
        if kind in (BGNLIB, BGNSTR):
            stamp = data[index + 4:index + length]
        if kind == BGNLIB:
            library = stamp
        elif kind == STRNAME:
            dates[data[index + 4:index + length].rstrip(b"\0")] = stamp
    written = bytearray(target.read_bytes())
    for index, kind, length in list(gds_records(written, target)):
        if kind == BGNSTR:
            opened = (index, length)
            continue
        if kind == BGNLIB:
            stamp = library
        elif kind == STRNAME:
            stamp = dates.get(bytes(written[index + 4:index + length]).rstrip(b"\0"))
            index, length = opened
        else:
            continue
        if stamp is None or len(stamp) != length - 4:
            raise KitError(f"{target}: no date of the kit's file fits the record at byte {index}")
        written[index + 4:index + length] = stamp
    target.write_bytes(written)


def reduce_gds(source, target, banned):
    try:
        import klayout.db as db
    except ImportError:
        raise KitError("the klayout Python module is missing: run this script with $PYTHON_EXE")
    layout = db.Layout()
    try:
        layout.read(str(source))
    except RuntimeError as error:
        raise KitError(f"{source}: cannot read ({error})")
    cells = {cell.name: cell for cell in layout.each_cell()}
    removed = sorted(set(cells) & banned)
    for name in removed:
        parents = [layout.cell(index).name for index in cells[name].each_parent_cell()]
        users = [parent for parent in parents if parent not in banned]
        if users:
            raise KitError(f"{source}: {name} is removed, but is still referenced by {' '.join(sorted(users))}")
        if cells[name].child_cells():
            raise KitError(f"{source}: {name} holds other cells, which would be left without a parent")
    for name in removed:
        layout.delete_cell(cells[name].cell_index())

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = layout.meta_info_value("libname") or source.stem
    layout.write(str(target), options)
    keep_dates(source, target)

    written = db.Layout()
    try:
        written.read(str(target))
    except RuntimeError as error:
        raise KitError(f"{target}: cannot read back ({error})")
    if {cell.name for cell in written.each_cell()} != set(cells) - banned:
        raise KitError(f"{target}: the reduced view does not hold the other cells")
    if not db.LayoutDiff().compare(layout, written, db.LayoutDiff.Silent):
        raise KitError(f"{target}: shapes differ from the kit's after the write")
    return {"view": source.name, "kind": "gds", "masters": set(cells), "removed": removed}


# SPICE NETLIST
def read_subcircuits(text, where):
    lines = text.splitlines(keepends=True)
    subcircuits = {}
    calls = []
    opened = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            if opened:
                raise KitError(f"{where}:{number + 1}: .SUBCKT inside {opened[0]}")
            if len(words) < 2:
                raise KitError(f"{where}:{number + 1}: .SUBCKT without a name")
            if words[1] in subcircuits:
                raise KitError(f"{where}:{number + 1}: .SUBCKT {words[1]} a second time")
            opened = (words[1], number)
        elif keyword == ".ends":
            if not opened or (len(words) > 1 and words[1] != opened[0]):
                raise KitError(f"{where}:{number + 1}: '{line.strip()}' closes no .SUBCKT of that name")
            subcircuits[opened[0]] = (opened[1], number)
            opened = None
        elif keyword.startswith("x"):
            # The subcircuit is the last word that is no parameter, on this
            # line or a continuation.
            following = number + 1
            while following < len(lines) and lines[following].lstrip().startswith("+"):
                words += lines[following].lstrip()[1:].split()
                following += 1
            called = [word for word in words[1:] if "=" not in word]
            if not called:
                raise KitError(f"{where}:{number + 1}: instance without a subcircuit")
            calls.append((opened[0] if opened else None, words[0], called[-1], number + 1))
    if opened:
        raise KitError(f"{where}: ends inside .SUBCKT {opened[0]}")
    return lines, subcircuits, calls


def reduce_netlist(source, target, banned):
    text = read_text(source)
    lines, subcircuits, calls = read_subcircuits(text, source)
    removed = sorted(set(subcircuits) & banned)
    for parent, instance, called, line in calls:
        if called in banned and parent not in banned:
            raise KitError(f"{source}:{line}: {called} is removed, but instance {instance} "
                           f"of {parent or 'the top level'} still calls it")
    reduced = cut_lines(lines, [subcircuits[name] for name in removed])

    _, left, _ = read_subcircuits(reduced, target)
    if set(left) != set(subcircuits) - banned:
        raise KitError(f"{target}: the reduced view does not hold the other subcircuits")
    still_named(reduced, banned, target)
    write_text(target, reduced)
    return {"view": source.name, "kind": "netlist", "masters": set(subcircuits), "removed": removed}


# COVERAGE
def kit_macros(kit):
    # Every MACRO of the kit's LEF files, with the file that holds it
    macros = {}
    for path in sorted((kit / "lef").glob("*.lef")):
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$", read_text(path), re.M):
            macros.setdefault(match.group(1), []).append(path.name)
    return macros


def check_known(banned, macros):
    # A misspelt or foreign name must not pass as removed.
    unknown = sorted(name for name in banned if name not in macros)
    if unknown:
        raise KitError(f"banned masters that no LEF of the kit holds: {' '.join(unknown)}")


def check_coverage(banned, results, netlists):
    # A banned master that one view of its flavour holds must be in the LEF,
    # the GDS and the Liberty of each corner of that flavour. One that none
    # holds is only in views that sign-off does not read.
    views = {result["view"]: result for result in results}
    missing = []
    outside = []
    for name in sorted(banned):
        flavour = flavour_of(name)
        lef = views[Path(LEF_VIEW.format(flavour=flavour)).name]
        gds = views[Path(GDS_VIEW.format(flavour=flavour)).name]
        corners = {corner: set().union(*(views[Path(view).name]["masters"] for view in liberty_views(flavour, corner)))
                   for corner in CORNERS}
        if name not in lef["masters"] | gds["masters"] | set().union(*corners.values()):
            outside.append(name)
            continue
        lacking = [view["view"] for view in (lef, gds) if name not in view["masters"]]
        lacking += [f"Liberty {FLAVOURS[flavour]} {corner}" for corner, cells in corners.items() if name not in cells]
        for netlist in netlists:
            held = views[netlist.name]["masters"]
            if any(MASTER.match(cell) and flavour_of(cell) == flavour for cell in held) and name not in held:
                lacking.append(netlist.name)
        if lacking:
            missing.append(f"{name} (not in {', '.join(lacking)})")
    if missing:
        raise KitError(f"banned masters missing from views of their flavour ({len(missing)}): "
                       + "; ".join(missing[:10]) + (" ..." if len(missing) > 10 else ""))
    return outside


# OUTPUT FOLDER
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("banned", type=Path)
    parser.add_argument("kit", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--netlist", type=Path, action="append", default=[])
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    kit = arguments.kit
    out = arguments.out
    if out.exists() and not (out / MARKER).is_file():
        raise KitError(f"{out} exists and holds no {MARKER}: remove it by hand")
    partial = out.parent / f".{out.name}.partial"
    try:
        write_views(arguments, kit, partial)
    except BaseException:
        shutil.rmtree(partial, ignore_errors=True)
        if (out / MARKER).is_file():
            shutil.rmtree(out)
        raise
    if out.exists():
        shutil.rmtree(out)
    partial.rename(out)
    print(f"kit_views: wrote {out}")


def write_views(arguments, kit, partial):
    banned = read_banned(arguments.banned)
    lefs = [LEF_VIEW.format(flavour=flavour) for flavour in FLAVOURS]
    gdss = [GDS_VIEW.format(flavour=flavour) for flavour in FLAVOURS]
    libraries = [view for flavour in FLAVOURS for corner in CORNERS for view in liberty_views(flavour, corner)]
    for path in [kit / view for view in lefs + gdss + libraries] + arguments.netlist:
        if not path.is_file():
            raise KitError(f"missing {path}")
    names = [Path(view).name for view in lefs + gdss + libraries] + [path.name for path in arguments.netlist]
    if len(set(names)) != len(names):
        raise KitError("two views of the same file name")

    macros = kit_macros(kit)
    check_known(banned, macros)

    shutil.rmtree(partial, ignore_errors=True)
    for folder in ["lef", "gds", "lib"] + (["netlist"] if arguments.netlist else []):
        (partial / folder).mkdir(parents=True)

    # NETLISTS
    results = [reduce_netlist(path, partial / "netlist" / path.name, banned) for path in arguments.netlist]

    # LEF AND GDS
    results += [reduce_lef(kit / view, partial / "lef" / Path(view).name, banned) for view in lefs]
    results += [reduce_gds(kit / view, partial / "gds" / Path(view).name, banned) for view in gdss]

    # LIBERTY
    pool = ProcessPoolExecutor(max_workers=arguments.jobs)
    try:
        jobs = [pool.submit(reduce_liberty, kit / view, partial / "lib" / Path(view).name, banned)
                for view in libraries]
        results += [job.result() for job in jobs]
    finally:
        pool.shutdown(cancel_futures=True)

    outside = check_coverage(banned, results, arguments.netlist)

    # REPORT
    lines = [f"# Generated by flow/kit_views.py from {kit} without the masters of {arguments.banned}"]
    for result in results:
        counts = f"{len(result['removed'])} of {len(result['masters'])} masters removed"
        print(f"{result['kind']} {result['view']}: {counts}")
        lines.append(f"{result['kind']}/{result['view']}: {counts}")
    removed = set().union(*(result["removed"] for result in results))
    print(f"kit_views: {len(removed)} of {len(banned)} banned masters removed from {len(results)} views")
    if outside:
        files = sorted({file for name in outside for file in macros[name]})
        print(f"kit_views: {len(outside)} banned masters are in no view that sign-off reads "
              f"(only in {' '.join(files)}): {' '.join(sorted(outside))}")
        lines.append(f"# not in these views, only in {' '.join(files)}: {' '.join(sorted(outside))}")
    (partial / MARKER).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"kit_views: error: {error}", file=sys.stderr)
        print("kit_views: nothing written", file=sys.stderr)
        sys.exit(1)
