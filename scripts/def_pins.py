import re


class DefError(Exception):
    pass


# orientation of a pin's shapes about its placement point
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def pin_statements(stream, path):
    text = ""
    for line in stream:
        if line.split()[:2] == ["END", "PINS"]:
            if text.strip():
                raise DefError(f"{path}: unterminated pin before END PINS")
            return
        text += line
        while ";" in text:
            statement, text = text.split(";", 1)
            yield statement.split()
    raise DefError(f"{path}: PINS section without END PINS")


def read_pins(path):
    """Die area, database units and the pins of a DEF, each with its shapes in database units."""
    units = None
    die = None
    pins = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                pins = {}
                for entry in pin_statements(stream, path):
                    if not entry:
                        continue
                    if entry[0] != "-":
                        raise DefError(f"{path}: unparsed statement in PINS: {' '.join(entry[:4])}")
                    pin = parse_pin(entry)
                    pins[pin["name"]] = pin
                break
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA before the pins")
    if pins is None:
        raise DefError(f"{path}: no PINS section")
    return units, die, pins


def parse_pin(words):
    pin = {"name": words[1], "net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise DefError(f"pin {pin['name']}: unexpected '{word}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "PORT" or (keyword == "LAYER" and port is None):
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
            if keyword == "LAYER":
                index -= 2
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = [int(words[index + offset]) for offset in (1, 2, 5, 6)]
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                raise DefError(f"pin {pin['name']}: unparsed shape on {layer}")
            port["shapes"].append((layer, tuple(numbers)))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")":
                raise DefError(f"pin {pin['name']}: unparsed placement")
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            port["placement"] = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
            index += 5
        else:
            raise DefError(f"pin {pin['name']}: unparsed keyword '{keyword}'")
    return pin


def placed_shapes(pin):
    """The pin's shapes as (layer, x0, y0, x1, y1) in the die, in database units."""
    shapes = []
    for port in pin["ports"]:
        if port["placement"] is None:
            raise DefError(f"pin {pin['name']} is not placed")
        x, y, orientation = port["placement"]
        if orientation not in TRANSFORMS:
            raise DefError(f"pin {pin['name']}: unknown orientation {orientation}")
        transform = TRANSFORMS[orientation]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corners = [transform(x0, y0), transform(x1, y1)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise DefError(f"pin {pin['name']} has no shape")
    return shapes
