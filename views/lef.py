"""A strict reader of the LEF that the views hold: a technology LEF and one macro's abstract."""
import pathlib
import re

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')
# blocks that end with END and their own name, and those that end with END and their keyword
NAMED_BLOCKS = {"top": {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}, "MACRO": {"PIN"}}
KEYWORD_BLOCKS = {"top": {"UNITS", "PROPERTYDEFINITIONS"}, "MACRO": {"OBS"}, "PIN": {"PORT"}}
KEPT_TYPES = {"ROUTING", "CUT"}


class LefError(Exception):
    pass


class Block:
    def __init__(self, kind, name):
        self.kind, self.name, self.items = kind, name, []

    def statements(self):
        return [item for item in self.items if isinstance(item, list)]

    def blocks(self, kind):
        return [item for item in self.items if isinstance(item, Block) and item.kind == kind]


def parse(path):
    words = [word for word in TOKEN.findall(pathlib.Path(path).read_text()) if not word.startswith("#")]
    position = 0

    def body(block):
        nonlocal position
        while position < len(words):
            word = words[position]
            if word == "END":
                end = words[position + 1] if position + 1 < len(words) else None
                if block.kind in ("PORT", "OBS"):
                    position += 1
                    return
                if end == ("LIBRARY" if block.kind == "top" else block.name or block.kind):
                    position += 2
                    return
                raise LefError(f"{path}: END {end} inside {block.kind} {block.name or ''}")
            if word in NAMED_BLOCKS.get(block.kind, ()):
                child = Block(word, words[position + 1])
                position += 2
                while words[position] in ("DEFAULT", "Default", "GENERATE"):
                    position += 1
                body(child)
                block.items.append(child)
            elif word in KEYWORD_BLOCKS.get(block.kind, ()):
                child = Block(word, None)
                position += 1
                body(child)
                block.items.append(child)
            else:
                statement = []
                while position < len(words) and words[position] != ";":
                    statement.append(words[position])
                    position += 1
                if position == len(words):
                    raise LefError(f"{path}: statement {' '.join(statement[:6])} has no semicolon")
                position += 1
                block.items.append(statement)
        if block.kind != "top":
            raise LefError(f"{path}: {block.kind} {block.name or ''} has no END")

    top = Block("top", None)
    body(top)
    return top


def number(word, path):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"{path}: {word} is not a number") from None


class Technology:
    """Layers in the order of the technology LEF, bottom first, with their type and spacing rules."""

    def __init__(self, path):
        self.layers = []
        self.types = {}
        self.widths = {}
        self.spacings = {}
        for layer in parse(path).blocks("LAYER"):
            statements = layer.statements()
            # the kit's M7 states its type twice
            kinds = {statement[1] for statement in statements if statement[0] == "TYPE"}
            if len(kinds) != 1:
                raise LefError(f"{path}: layer {layer.name} has types {sorted(kinds)}")
            self.layers.append(layer.name)
            self.types[layer.name] = kinds.pop()
            for statement in statements:
                if statement[0] == "WIDTH" and len(statement) == 2:
                    self.widths[layer.name] = number(statement[1], path)
                elif statement[0] == "SPACING":
                    self.spacings.setdefault(layer.name, []).append((0.0, number(statement[1], path)))
                elif statement[0] == "SPACINGTABLE":
                    self.spacings.setdefault(layer.name, []).extend(spacing_table(statement, path))
        if not self.layers:
            raise LefError(f"{path}: no layers")

    def kept(self, layer):
        return self.types.get(layer) in KEPT_TYPES

    def above(self, layer):
        return self.layers[self.layers.index(layer):]

    def clearance(self, layer, length):
        """Widest spacing that the layer can ask of a shape beside one of this length, against a shape of any width."""
        rules = [spacing for run, spacing in self.spacings.get(layer, []) if run <= length]
        if not rules:
            raise LefError(f"layer {layer} has no spacing rule")
        return max(rules)


def spacing_table(statement, path):
    """(parallel run length, spacing) of every entry of a PARALLELRUNLENGTH table."""
    if statement[1] != "PARALLELRUNLENGTH":
        raise LefError(f"{path}: spacing table of kind {statement[1]}")
    position = 2
    runs = []
    while statement[position] != "WIDTH":
        runs.append(number(statement[position], path))
        position += 1
    entries = []
    while position < len(statement):
        if statement[position] != "WIDTH":
            raise LefError(f"{path}: spacing table row starts with {statement[position]}")
        values = statement[position + 2:position + 2 + len(runs)]
        entries.extend((run, number(value, path)) for run, value in zip(runs, values))
        position += 2 + len(runs)
    return entries


class Abstract:
    """One macro: its outline, pins and obstructions, in database units."""

    def __init__(self, path):
        self.path = path
        self.header = pathlib.Path(path).read_text().split("\n", 1)[0]
        top = parse(path)
        units = [statement for block in top.blocks("UNITS") for statement in block.statements()
                 if statement[:2] == ["DATABASE", "MICRONS"]]
        if len(units) != 1:
            raise LefError(f"{path}: no DATABASE MICRONS")
        self.units = int(units[0][2])
        macros = top.blocks("MACRO")
        if len(macros) != 1:
            raise LefError(f"{path}: {len(macros)} macros, not one")
        macro = macros[0]
        self.name = macro.name
        self.size = None
        for statement in macro.statements():
            if statement[0] == "SIZE" and len(statement) == 4 and statement[2] == "BY":
                self.size = (self.dbu(statement[1]), self.dbu(statement[3]))
            elif statement[0] not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                raise LefError(f"{path}: macro statement {statement[0]}")
        if self.size is None:
            raise LefError(f"{path}: no SIZE")
        self.pins = {}
        for pin in macro.blocks("PIN"):
            entry = {"direction": None, "use": "SIGNAL", "shapes": []}
            for statement in pin.statements():
                if statement[0] == "DIRECTION":
                    entry["direction"] = statement[1]
                elif statement[0] == "USE":
                    entry["use"] = statement[1]
                elif statement[0] not in ("SHAPE",) and not statement[0].startswith("ANTENNA"):
                    raise LefError(f"{path}: pin {pin.name} statement {statement[0]}")
            for port in pin.blocks("PORT"):
                entry["shapes"].extend(self.shapes(port, f"pin {pin.name}"))
            self.pins[pin.name] = entry
        self.obstructions = [shape for obs in macro.blocks("OBS") for shape in self.shapes(obs, "OBS")]

    def dbu(self, word):
        value = number(word, self.path) * self.units
        if abs(value - round(value)) > 1e-6:
            raise LefError(f"{self.path}: {word} is off the database grid")
        return round(value)

    def shapes(self, block, where):
        """(layer, points) of every RECT and POLYGON of a PORT or OBS block."""
        layer = None
        shapes = []
        for statement in block.statements():
            if statement[0] == "LAYER" and len(statement) == 2:
                layer = statement[1]
            elif statement[0] == "CLASS" and block.kind == "PORT":
                continue
            elif statement[0] in ("RECT", "POLYGON") and layer is not None:
                values = [self.dbu(word) for word in statement[1:]]
                if len(values) % 2 or (statement[0] == "RECT" and len(values) != 4) or len(values) < 4:
                    raise LefError(f"{self.path}: {where}: {' '.join(statement)}")
                if statement[0] == "RECT":
                    x1, y1, x2, y2 = values
                    values = [x1, y1, x1, y2, x2, y2, x2, y1]
                shapes.append((layer, list(zip(values[0::2], values[1::2]))))
            else:
                raise LefError(f"{self.path}: {where}: cannot read {' '.join(statement[:6])}")
        return shapes
