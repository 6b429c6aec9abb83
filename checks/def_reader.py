# ============================================================================
# def_reader.py  Components, rows, pins and wires of a DEF and LEF sizes
# ============================================================================

import gzip
import re
from pathlib import Path


class CheckError(Exception):
    pass


def read_text(path):
    path = str(path)
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path} cannot be read ({error})")


def section(text, name, path):
    match = re.search(rf"^\s*{name}\b.*?;(.*?)^\s*END {name}\b", text, flags=re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return match.group(1)


class Def:
    def __init__(self, path):
        self.path = str(path)
        text = read_text(path)
        self.text = text

        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, flags=re.M)
        die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M)
        if not units or not die:
            raise CheckError(f"{path} has no units or die area")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())

        # Component name, master and placement
        self.components = []
        body = section(text, "COMPONENTS", path)
        for entry in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", entry, flags=re.S)
            if match:
                place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
                location = None
                if place:
                    location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu, place.group(3))
                self.components.append((match.group(1), match.group(2), location))
        if not self.components:
            raise CheckError(f"{path} has no components")

        # Rows: origin, count and step
        self.rows = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, flags=re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    def pins(self):
        """Pin name, direction, layers and location of each port."""
        found = []
        body = section(self.text, "PINS", self.path)
        for entry in body.split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            layers = re.findall(r"\+\s+LAYER\s+(\w+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None
            found.append({"name": name.group(1).replace("\\", ""), "direction": direction.group(1) if direction else "",
                          "use": use.group(1) if use else "SIGNAL", "layers": layers, "location": location})
        return found

    def wire_layers(self, name):
        """Layers of the routed wires of NETS or SPECIALNETS."""
        match = re.search(rf"^\s*{name}\b.*?;(.*?)^\s*END {name}\b", self.text, flags=re.M | re.S)
        if not match:
            return {}
        layers = {}
        for entry in match.group(1).split(";"):
            net = re.match(r"\s*-\s+(\S+)", entry)
            if not net:
                continue
            for layer in re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+(\w+)", entry):
                layers.setdefault(layer, set()).add(net.group(1))
        return layers


def read_lef_sizes(paths):
    """Width and height of each macro, and the height of each site."""
    sizes = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), flags=re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), flags=re.M)
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
