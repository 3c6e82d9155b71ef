"""Geometry digests of a layout's masks, and the checks that a metal-only change keeps every other mask."""

import argparse
import collections
import hashlib
import multiprocessing
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout
import klayout.db as db

# Masks that a metal-only change may edit, by their names in the kit's map
CHANGEABLE = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]

GENERATOR = Path(__file__).resolve().relative_to(Path(__file__).resolve().parents[1]).as_posix()

# Layouts of the run, shared with the forked workers
SOURCES = {}


class Unreadable(Exception):
    pass


Entry = collections.namedtuple("Entry", "name polygons texts digest")
Difference = collections.namedtuple("Difference", "area polygons texts")


def same(entry, other):
    return entry[1:] == other[1:]


def pair_text(pair):
    return f"{pair[0]}/{pair[1]}"


def read_pair(text, where):
    words = text.split("/")
    if len(words) != 2 or not all(word.isdigit() for word in words):
        raise Unreadable(f"{where}: '{text}' is no layer/datatype")
    return int(words[0]), int(words[1])


# Layer names

class Kit:
    def __init__(self, map_path, properties_path):
        self.map_names = {}
        numbers = collections.defaultdict(set)
        for number, line in enumerate(self.lines(map_path), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise Unreadable(f"{map_path}:{number}: cannot read '{line.strip()}'")
            name, kind, layer, datatype = words
            # NAME rows carry the labels of another layer's pins, which the properties name.
            if name == "NAME":
                continue
            self.map_names.setdefault((int(layer), int(datatype)), (name, kind.split(",")[0].lower()))
            numbers[name].add(int(layer))

        self.property_names = {}
        try:
            tree = ElementTree.parse(properties_path)
        except (OSError, ElementTree.ParseError) as error:
            raise Unreadable(f"{properties_path}: {error}")
        for properties in tree.iter("properties"):
            name = properties.findtext("name")
            source = (properties.findtext("source") or "").split("@")[0]
            layer, _, datatype = source.partition("/")
            if name and layer.isdigit() and datatype.isdigit():
                self.property_names.setdefault((int(layer), int(datatype)), name)

        missing = [name for name in CHANGEABLE if name not in numbers]
        if missing:
            raise Unreadable(f"{map_path} names no {', '.join(missing)}")
        self.changeable = set().union(*(numbers[name] for name in CHANGEABLE))
        self.shared = collections.Counter(name for name, _ in self.map_names.values())

    @staticmethod
    def lines(path):
        try:
            return Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")

    def name(self, pair):
        """The map's name where it has one, with the purpose from the properties when it covers several datatypes."""
        if pair in self.map_names:
            name, kind = self.map_names[pair]
            if self.shared[name] == 1:
                return name
            purpose = self.property_names[pair].partition(".")[2] if pair in self.property_names else kind
            return f"{name}.{purpose}"
        if pair in self.property_names:
            return self.property_names[pair]
        raise Unreadable(f"unknown layer {pair_text(pair)}: neither the kit's map nor its layer properties name it")

    def may_change(self, pair):
        return pair[0] in self.changeable


# Layouts and their digests

def read_layout(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells, one expected")
    layout.update()
    return layout, tops[0]


def present_layers(layout, top):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            found[(info.layer, info.datatype)] = index
    return found


def flat_sizes(layout, top):
    """Shapes per layer counted over the hierarchy, to hand the largest layers out first."""
    occurrences = collections.Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        cell = layout.cell(cell_index)
        for instance in cell.each_inst():
            occurrences[instance.cell_index] += occurrences[cell_index] * instance.cell_inst.size()
    sizes = collections.Counter()
    for cell_index, count in occurrences.items():
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            sizes[index] += count * cell.shapes(index).size()
    return sizes


def polygon_lines(region):
    merged = region.merged()
    if merged.is_empty():
        return []
    text = merged.to_s(merged.count())
    lines = text[1:-1].split(");(")
    if len(lines) != merged.count():
        raise Unreadable(f"{len(lines)} polygons read back of {merged.count()}")

    # Holes keep the order in which the merge found them.
    for number, line in enumerate(lines):
        if "/" in line:
            hull, *holes = line.split("/")
            lines[number] = "/".join([hull, *sorted(holes)])
    lines.sort()
    return lines


def text_lines(layout, top, index):
    if index is None:
        return []
    return sorted(str(text) for text in db.Texts(top.begin_shapes_rec(index)).each())


def layer_region(source, index, store):
    layout, top = SOURCES[source]
    return db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()


def layer_digest(job):
    """Digest of one layer of the layout, and in a comparison its XOR with the base and the count of texts that
    only one of them has."""
    pair, index, base_index = job
    layout, top = SOURCES["layout"]
    polygons = polygon_lines(db.Region(top.begin_shapes_rec(index))) if index is not None else []
    texts = text_lines(layout, top, index)
    digest = hashlib.sha256("\n".join(["polygons", *polygons, "texts", *texts]).encode()).hexdigest()
    if "base" not in SOURCES:
        return pair, Entry(None, len(polygons), len(texts), digest), None

    # The XOR runs on the hierarchy, one thread a worker.
    base_layout, base_top = SOURCES["base"]
    counts = collections.Counter(texts)
    counts.subtract(text_lines(base_layout, base_top, base_index))
    store = db.DeepShapeStore()
    store.threads = 1
    xor = layer_region("layout", index, store) ^ layer_region("base", base_index, store)
    texts_differing = sum(abs(count) for count in counts.values())
    difference = Difference(xor.area() * layout.dbu ** 2, xor.count(), texts_differing)
    return pair, Entry(None, len(polygons), len(texts), digest), difference


def digest_layers(kit, processes, base_layers=None):
    """Digests of every layer of the layout, flat and merged, in worker processes forked after the read, and in a
    comparison the differences from the base's layers."""
    layout, top = SOURCES["layout"]
    layers = present_layers(layout, top)
    base_layers = base_layers or {}
    names = {pair: kit.name(pair) for pair in layers}
    sizes = flat_sizes(layout, top)
    jobs = sorted(((pair, layers.get(pair), base_layers.get(pair)) for pair in set(layers) | set(base_layers)),
                  key=lambda job: (-sizes[job[1]] if job[1] is not None else 0, job[0]))
    if processes > 1:
        with multiprocessing.get_context("fork").Pool(processes) as pool:
            results = list(pool.imap_unordered(layer_digest, jobs))
    else:
        results = [layer_digest(job) for job in jobs]

    entries, differences = {}, {}
    for pair, entry, difference in results:
        if pair in layers:
            entries[pair] = entry._replace(name=names[pair])
        differences[pair] = difference
    return entries, differences


def file_hash(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Digest files

def write_digests(path, gds, top, dbu, files, entries):
    lines = [f"# Generated by {GENERATOR} digest from {gds}",
             f"# Read with KLayout {klayout.__version__}, every layer merged flat. A layer line gives its name, GDS "
             "number,", "# polygons, texts and the sha256 of its sorted polygons and texts.",
             f"top {top}", f"dbu {dbu:g}"]
    lines += [f"file {digest} {name}" for name, digest in files]
    lines += [f"layer {entry.name} {pair_text(pair)} {entry.polygons} {entry.texts} {entry.digest}"
              for pair, entry in sorted(entries.items())]
    Path(path).write_text("\n".join(lines) + "\n")


def read_digests(path):
    found = {"top": None, "dbu": None, "files": [], "layers": {}}
    for number, line in enumerate(Kit.lines(path), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("top", "dbu") and len(words) == 2:
            found[words[0]] = words[1]
        elif words[0] == "file" and len(words) == 3:
            found["files"].append((words[2], words[1]))
        elif words[0] == "layer" and len(words) == 6 and words[3].isdigit() and words[4].isdigit():
            pair = read_pair(words[2], where)
            found["layers"][pair] = Entry(words[1], int(words[3]), int(words[4]), words[5])
        else:
            raise Unreadable(f"{where}: cannot read '{line.strip()}'")
    if found["top"] is None or found["dbu"] is None or not found["layers"]:
        raise Unreadable(f"{path}: needs a top line, a dbu line and layer lines")
    return found


# Modes

def digest(args, kit):
    SOURCES["layout"] = read_layout(args.gds)
    layout, top = SOURCES["layout"]
    files = [(name, file_hash(name)) for name in args.files]
    start = time.monotonic()
    entries, _ = digest_layers(kit, args.processes)
    write_digests(args.out, args.gds, top.name, layout.dbu, files, entries)
    print(f"{args.out}: {len(entries)} layers of {args.gds} in {time.monotonic() - start:.0f} s")
    for pair, entry in sorted(entries.items()):
        print(f"  {entry.name:20} {pair_text(pair):7} {entry.polygons:9} polygons {entry.texts:9} texts")
    return True


def base(args, kit):
    recorded = read_digests(args.digests)
    SOURCES["layout"] = read_layout(args.gds)
    layout, top = SOURCES["layout"]
    differences = []

    # Recorded files, in the order given
    if len(args.files) != len(recorded["files"]):
        differences.append(f"{len(args.files)} files given, {len(recorded['files'])} recorded")
    for number, (name, (recorded_name, recorded_hash)) in enumerate(zip(args.files, recorded["files"]), 1):
        found = file_hash(name)
        state = "same" if found == recorded_hash else "differs"
        print(f"file {number} {state:8} {name} sha256 {found[:16]}, recorded {recorded_hash[:16]} for {recorded_name}")
        if found != recorded_hash:
            differences.append(f"file {name}")

    if top.name != recorded["top"]:
        differences.append(f"top cell {top.name}, recorded {recorded['top']}")
    if f"{layout.dbu:g}" != recorded["dbu"]:
        differences.append(f"unit {layout.dbu:g} um, recorded {recorded['dbu']} um")

    # Layers
    start = time.monotonic()
    entries, _ = digest_layers(kit, args.processes)
    print(f"digests of {len(entries)} layers of {args.gds} in {time.monotonic() - start:.0f} s")
    rows = []
    for pair in sorted(set(entries) | set(recorded["layers"])):
        found, expected = entries.get(pair), recorded["layers"].get(pair)
        name = (found or expected).name
        if found is None:
            state = "not in the layout"
        elif expected is None:
            state = "not recorded"
        elif same(found, expected):
            state = "same"
        elif (found.polygons, found.texts) != (expected.polygons, expected.texts):
            state = f"differs, {found.polygons} polygons {found.texts} texts, recorded {expected.polygons} " \
                    f"and {expected.texts}"
        else:
            state = "differs, same counts"
        rows.append((name, pair_text(pair), state))
        if state != "same":
            differences.append(f"layer {name} {pair_text(pair)}")

    print(f"\n{'Layer':20} {'GDS':7} Digest")
    for name, pair, state in rows:
        print(f"{name:20} {pair:7} {state}")
    print()
    for line in differences:
        print(f"differs: {line}")
    print("BASE PASS" if not differences else "BASE FAIL")
    return not differences


def compare(args, kit):
    recorded = read_digests(args.digests)
    SOURCES["layout"] = read_layout(args.gds)
    SOURCES["base"] = read_layout(args.base_gds)
    layout, top = SOURCES["layout"]
    base_layout, base_top = SOURCES["base"]
    if abs(layout.dbu - base_layout.dbu) > 1e-12 or f"{layout.dbu:g}" != recorded["dbu"]:
        raise Unreadable(f"units differ: {layout.dbu:g} um, base {base_layout.dbu:g} um, recorded {recorded['dbu']} um")
    problems = []
    if not top.name == base_top.name == recorded["top"]:
        problems.append(f"top cells {top.name}, base {base_top.name}, recorded {recorded['top']}")

    # Digests of the layout, and its differences from the base
    start = time.monotonic()
    base_layers = present_layers(base_layout, base_top)
    names = {pair: kit.name(pair) for pair in base_layers}
    entries, differences = digest_layers(kit, args.processes, base_layers)
    layers = present_layers(layout, top)
    pairs = sorted(set(layers) | set(base_layers) | set(recorded["layers"]))
    print(f"Layout {args.gds}, base {args.base_gds}, digests {args.digests}")
    print(f"Digests and XOR of {len(pairs)} layers in {time.monotonic() - start:.0f} s, {args.processes} processes\n")

    changed, unchanged = [], []
    for pair in pairs:
        entry, expected = entries.get(pair), recorded["layers"].get(pair)
        name = entry.name if entry else names.get(pair) or expected.name
        difference = differences.get(pair) or Difference(0.0, 0, 0)
        notes = []
        if pair not in layers:
            notes.append("not in the layout")
        if pair not in base_layers:
            notes.append("not in the base")
        if expected is None:
            notes.append("not recorded")
        digest_state = "missing" if entry is None or expected is None else \
            "same" if same(entry, expected) else "differs"
        if notes or difference.polygons or difference.texts or digest_state != "same":
            changed.append((name, pair, difference, digest_state, notes))
        else:
            unchanged.append((name, pair, entry))

    print("Masks that change")
    print(f"  {'Layer':20} {'GDS':7} {'XOR um2':>12} {'XOR polygons':>12} {'Texts':>6} {'Digest':8} {'May change':10} "
          "Notes")
    for name, pair, difference, digest_state, notes in changed:
        allowed = kit.may_change(pair)
        print(f"  {name:20} {pair_text(pair):7} {difference.area:12.3f} {difference.polygons:12} "
              f"{difference.texts:6} {digest_state:8} "
              f"{'yes' if allowed else 'no':10} {', '.join(notes)}".rstrip())
        if not allowed:
            problems.append(f"{name} {pair_text(pair)} changes")
    if not changed:
        print("  none")

    print("\nMasks reused unchanged")
    print(f"  {'Layer':20} {'GDS':7} {'Polygons':>9} {'Texts':>9}")
    for name, pair, entry in unchanged:
        print(f"  {name:20} {pair_text(pair):7} {entry.polygons:9} {entry.texts:9}")
    if not unchanged:
        print("  none")

    print()
    for line in problems:
        print(f"FAIL {line}")
    print("MASKS PASS" if not problems else "MASKS FAIL")
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--layer-map", required=True, help="the kit's layer map")
    common.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties")
    common.add_argument("--processes", type=int, default=4, help="worker processes, one thread each, 1 to 4")
    modes = parser.add_subparsers(dest="mode", required=True)

    mode = modes.add_parser("digest", parents=[common], help="write the digest of every layer of a GDS")
    mode.add_argument("--gds", required=True)
    mode.add_argument("--files", nargs="*", default=[], help="files whose sha256 the digest file records")
    mode.add_argument("--out", required=True)

    mode = modes.add_parser("base", parents=[common], help="hold a layout and its files to a digest file")
    mode.add_argument("--digests", required=True)
    mode.add_argument("--gds", required=True)
    mode.add_argument("--files", nargs="*", default=[], help="the recorded files, in their order")

    mode = modes.add_parser("compare", parents=[common], help="hold a changed layout to its base and digest file")
    mode.add_argument("--gds", required=True, help="the changed layout")
    mode.add_argument("--base-gds", required=True)
    mode.add_argument("--digests", required=True, help="the base's digest file")

    args = parser.parse_args()
    if not 1 <= args.processes <= 4:
        parser.error("--processes takes 1 to 4")
    verdict = {"digest": None, "base": "BASE FAIL", "compare": "MASKS FAIL"}[args.mode]
    try:
        kit = Kit(args.layer_map, args.layer_properties)
        passed = {"digest": digest, "base": base, "compare": compare}[args.mode](args, kit)
    except (Unreadable, RuntimeError, OSError) as error:
        print(f"cannot run: {error}")
        if verdict:
            print(verdict)
        sys.exit(2)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
