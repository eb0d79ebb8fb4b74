import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EXAMPLES = 8


class CompareError(Exception):
    pass


def kit_layers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"the kit's layer table {path} cannot be read: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        number, datatype = source.split("@")[0].split("/")
        try:
            names[(int(number), int(datatype))] = name.strip()
        except ValueError:
            continue
    if not names:
        raise CompareError(f"the kit's layer table {path} names no layer")
    return names


def counted(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def layer_name(key, names):
    return names.get(key, f"{key[0]}/{key[1]}")


def allowed_layer(key, allowed, names):
    name = names.get(key)
    if f"{key[0]}/{key[1]}" in allowed:
        return True
    return name is not None and (name in allowed or name.split(".")[0] in allowed)


def check_allowed(allowed, names):
    known = set(names.values()) | {name.split(".")[0] for name in names.values()}
    for entry in allowed:
        if entry in known:
            continue
        if "/" in entry and all(part.isdigit() for part in entry.split("/", 1)):
            continue
        raise CompareError(f"the allowed layer {entry} is not in the kit's layer table")


def read_layout(path, role):
    if not os.path.isfile(path):
        raise CompareError(f"the {role} GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        message = str(error).splitlines()[0] if str(error) else "read error"
        raise CompareError(f"the {role} GDS {path} cannot be read: {message}")
    tops = layout.top_cells()
    if len(tops) != 1:
        listed = ", ".join(cell.name for cell in tops[:5]) or "none"
        raise CompareError(f"the {role} GDS {path} has {len(tops)} top cells ({listed}), not one")
    return layout


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[index] = (info.layer, info.datatype)
    return keys


class Side:
    def __init__(self, layout):
        self.layout = layout
        self.keys = layer_keys(layout)
        self.top = layout.top_cell()
        self.placements = {}
        self.cell_layers = {}
        self.regions = {}
        self.texts = {}
        self.shapes = {}
        self.instances = {}
        self.placed = 0
        self.examples = []
        self.changed_cells = set()

    def placements_of(self, cell_index):
        if cell_index not in self.placements:
            if cell_index == self.top.cell_index():
                found = [db.ICplxTrans()]
            else:
                iterator = self.top.begin_instances_rec()
                iterator.targets = [cell_index]
                found = []
                while not iterator.at_end():
                    found.append(iterator.trans() * iterator.inst_trans())
                    iterator.next()
            self.placements[cell_index] = found
        return self.placements[cell_index]

    def add_polygon(self, cell_index, layer_index, polygon):
        key = self.keys[layer_index]
        self.changed_cells.add(self.layout.cell(cell_index).name)
        region = self.regions.setdefault(key, db.Region())
        for trans in self.placements_of(cell_index):
            region.insert(polygon.transformed(trans))
        self.shapes[key] = self.shapes.get(key, 0) + 1

    def add_text(self, cell_index, layer_index, text):
        key = self.keys[layer_index]
        self.changed_cells.add(self.layout.cell(cell_index).name)
        found = self.texts.setdefault(key, [])
        for trans in self.placements_of(cell_index):
            moved = text.transformed(trans)
            found.append((moved.string, moved.x, moved.y))

    def drawn_layers(self, cell_index):
        if cell_index not in self.cell_layers:
            cell = self.layout.cell(cell_index)
            drawn = {}
            for layer_index in self.keys:
                if cell.bbox(layer_index).empty():
                    continue
                region = db.Region(cell.begin_shapes_rec(layer_index))
                texts = [(text.string, text.x, text.y) for text in db.Texts(cell.begin_shapes_rec(layer_index)).each()]
                drawn[self.keys[layer_index]] = (region, texts)
            self.cell_layers[cell_index] = drawn
        return self.cell_layers[cell_index]

    def add_instance(self, parent_index, array):
        cell = self.layout.cell(array.cell_index)
        for parent in self.placements_of(parent_index):
            for element in array.each_cplx_trans():
                trans = parent * element
                self.placed += 1
                if len(self.examples) < EXAMPLES:
                    self.examples.append((cell.name, trans.disp.x * self.layout.dbu, trans.disp.y * self.layout.dbu))
                for key, (region, texts) in self.drawn_layers(array.cell_index).items():
                    self.regions.setdefault(key, db.Region()).insert(region.transformed(trans))
                    self.instances[key] = self.instances.get(key, 0) + 1
                    found = self.texts.setdefault(key, [])
                    for string, x, y in texts:
                        point = trans * db.Point(x, y)
                        found.append((string, point.x, point.y))


def compare(reference, revision):
    sides = {"a": Side(reference), "b": Side(revision)}
    state = {"a": None, "b": None, "layer_a": None, "layer_b": None}
    only = {"a": [], "b": []}
    errors = []

    # The layout comparison swallows an exception raised in a handler with a warning, which would drop a
    # difference, so every handler keeps its error for the caller. The comparison passes a handler only as
    # many arguments as it names, so the wrappers name them.
    def guarded(handler):
        def call(*arguments):
            try:
                handler(*arguments)
            except Exception as error:
                errors.append(f"{type(error).__name__}: {error}")
        count = handler.__code__.co_argcount
        if count == 1:
            return lambda first: call(first)
        if count == 2:
            return lambda first, second: call(first, second)
        return lambda first, second, third: call(first, second, third)

    def begin_cell(cell_a, cell_b):
        state["a"] = cell_a.cell_index() if cell_a is not None else None
        state["b"] = cell_b.cell_index() if cell_b is not None else None

    def begin_layer(info, index_a, index_b):
        state["layer_a"] = index_a if index_a is not None and index_a >= 0 else None
        state["layer_b"] = index_b if index_b is not None and index_b >= 0 else None

    def shape_handler(side, kind):
        def handler(shape, properties):
            layer_index = state["layer_" + side]
            cell_index = state[side]
            if layer_index is None or cell_index is None:
                raise CompareError(f"a difference outside a known cell or layer ({shape})")
            if kind == "text":
                sides[side].add_text(cell_index, layer_index, shape)
            else:
                sides[side].add_polygon(cell_index, layer_index, db.Polygon(shape) if kind == "box" else shape)
        return handler

    def instance_handler(side):
        def handler(array, properties):
            if state[side] is None:
                raise CompareError(f"an instance difference outside a known cell ({array})")
            sides[side].add_instance(state[side], array)
        return handler

    def cell_only(side):
        def handler(cell):
            only[side].append(cell.name)
        return handler

    diff = db.LayoutDiff()
    diff.on_begin_cell = guarded(begin_cell)
    diff.on_begin_layer = guarded(begin_layer)
    for side in ("a", "b"):
        setattr(diff, f"on_polygon_in_{side}_only", guarded(shape_handler(side, "polygon")))
        setattr(diff, f"on_box_in_{side}_only", guarded(shape_handler(side, "box")))
        setattr(diff, f"on_text_in_{side}_only", guarded(shape_handler(side, "text")))
        setattr(diff, f"on_instance_in_{side}_only", guarded(instance_handler(side)))
        setattr(diff, f"on_cell_in_{side}_only", guarded(cell_only(side)))

    # Events fire only in verbose mode. Paths become polygons so that one handler takes every shape, and
    # text details and properties carry no mask.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoTextOrientation
             | db.LayoutDiff.NoTextDetails | db.LayoutDiff.NoProperties)
    identical = diff.compare(reference, revision, flags)
    if errors:
        raise CompareError(f"{counted(len(errors), 'difference')} could not be taken apart, the first: {errors[0]}")
    found = sum(side.placed + sum(side.shapes.values()) + sum(len(texts) for texts in side.texts.values())
                for side in sides.values()) + len(only["a"]) + len(only["b"])
    if not identical and found == 0:
        raise CompareError("the layouts differ, but no shape, text, placed cell or cell definition differs")
    return identical, sides, only


def main():
    parser = argparse.ArgumentParser(description="Compare a revision's GDS with a reference GDS layer by layer.")
    parser.add_argument("reference")
    parser.add_argument("revision")
    parser.add_argument("--allowed", nargs="*", default=[],
                        help="layers that may differ: kit names (Metal2, Metal2.pin) or layer/datatype")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", help="also write the report here")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    def write_report():
        if arguments.report:
            try:
                with open(arguments.report, "w") as stream:
                    stream.write("\n".join(lines) + "\n")
            except OSError as error:
                print(f"layer compare: the report cannot be written: {error}")
                return False
        return True

    started = time.time()
    try:
        names = kit_layers(arguments.layers)
        check_allowed(arguments.allowed, names)
        reference = read_layout(arguments.reference, "reference")
        revision = read_layout(arguments.revision, "revision")
        if abs(reference.dbu - revision.dbu) > 1e-12:
            raise CompareError(f"the database units differ ({reference.dbu} and {revision.dbu} um)")
        if reference.top_cell().name != revision.top_cell().name:
            raise CompareError(f"the top cells differ ({reference.top_cell().name} and {revision.top_cell().name})")
        identical, sides, only = compare(reference, revision)
    except (CompareError, RuntimeError) as error:
        say(f"layer compare: ERROR {str(error).splitlines()[0] if str(error) else type(error).__name__}")
        write_report()
        return 2

    dbu = reference.dbu
    reference_side, revision_side = sides["a"], sides["b"]
    say(f"Layer comparison of {arguments.revision} against {arguments.reference}, top cell {reference.top_cell().name}")
    say(f"allowed to differ: {' '.join(arguments.allowed) if arguments.allowed else 'none'}")
    for label, side, cells in (("reference", reference_side, only["a"]), ("revision", revision_side, only["b"])):
        shapes = counted(sum(side.shapes.values()), "shape")
        if side.changed_cells:
            shapes += f" (in {', '.join(sorted(side.changed_cells))})"
        say(f"only in the {label}: {shapes}, {counted(side.placed, 'placed cell')}, "
            f"{counted(len(cells), 'cell definition')}{' (' + ', '.join(sorted(cells)) + ')' if cells else ''}")
        for name, x, y in side.examples:
            say(f"  {name} at ({x:.3f}, {y:.3f}) um only in the {label}")

    keys = sorted(set(reference_side.keys.values()) | set(revision_side.keys.values()))
    changed = []
    refused = []
    say(f"{'layer':<24} {'gds':>7}  result")
    for key in keys:
        region_a = reference_side.regions.get(key, db.Region())
        region_b = revision_side.regions.get(key, db.Region())
        area = (region_a ^ region_b).area() * dbu * dbu
        texts_a = sorted(reference_side.texts.get(key, []))
        texts_b = sorted(revision_side.texts.get(key, []))
        text_changes = len(set(texts_a) ^ set(texts_b)) if texts_a != texts_b else 0
        shapes = reference_side.shapes.get(key, 0) + revision_side.shapes.get(key, 0)
        placed = reference_side.instances.get(key, 0) + revision_side.instances.get(key, 0)
        name = layer_name(key, names)
        gds = f"{key[0]}/{key[1]}"
        if area == 0 and text_changes == 0:
            if shapes or placed:
                say(f"{name:<24} {gds:>7}  same geometry ({counted(shapes, 'shape')} and {counted(placed, 'placed cell')} rearranged)")
            else:
                say(f"{name:<24} {gds:>7}  same")
            continue
        allowed = allowed_layer(key, arguments.allowed, names)
        parts = []
        if area > 0:
            parts.append(f"{area:.3f} um2 of difference")
        if shapes:
            parts.append(f"{counted(reference_side.shapes.get(key, 0), 'shape')} only in the reference and "
                         f"{revision_side.shapes.get(key, 0)} only in the revision")
        if placed:
            parts.append(f"{counted(placed, 'placed cell')} moved, changed, added or removed")
        if text_changes:
            parts.append(f"{counted(text_changes, 'text')} only on one side")
        detail = ", ".join(parts)
        say(f"{name:<24} {gds:>7}  {'differs, allowed' if allowed else 'DIFFERS'}: {detail}")
        changed.append(name)
        if not allowed:
            refused.append(name)

    seconds = time.time() - started
    if refused:
        say(f"layer compare: FAIL {counted(len(refused), 'layer')} {'differs' if len(refused) == 1 else 'differ'} "
            f"outside the allowed list: {', '.join(refused)} "
            f"({len(keys)} layers compared, {seconds:.1f} s)")
        status = 1
    else:
        say(f"layer compare: PASS {counted(len(changed), 'layer')} {'differs' if len(changed) == 1 else 'differ'}"
            f"{', allowed' if changed else ''}{': ' + ', '.join(changed) if changed else ''} "
            f"({len(keys)} layers compared{', identical' if identical else ''}, {seconds:.1f} s)")
        status = 0
    if not write_report():
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
