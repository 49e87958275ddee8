"""Components, units and outline of a placed or routed DEF, and the cell sizes of the kit's LEFs."""

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from check_floorplan import expand, read_lefs  # noqa: E402
from tclsettings import read_settings  # noqa: E402

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?")


class InputError(Exception):
    pass


def read_components(path):
    """{'units', 'die': (x0, y0, x1, y1) in um, 'components': {name: (master, status, x, y)}}."""
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} is missing")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise InputError(f"DEF {path} has no units, die area or components")
    units = int(units.group(1))
    components = {}
    for match in COMPONENT.finditer(section.group(2)):
        name, master, rest = match.groups()
        placement = PLACEMENT.search(rest)
        if not placement:
            raise InputError(f"unread component {name}")
        status, x, y, _ = placement.groups()
        components[name] = (master, status, int(x) / units if x else None, int(y) / units if y else None)
    if len(components) != int(section.group(1)):
        raise InputError(f"read {len(components)} components of the {section.group(1)} that the DEF counts")
    return {"units": units, "die": tuple(int(v) / units for v in die.groups()), "components": components}


def settings_and_sizes(settings_path):
    """The flow's settings, and {master: (width, height, class)} from its LEFs."""
    settings = read_settings(settings_path)
    lefs = expand(settings, settings["tech_lef"]) + expand(settings, settings["cell_lefs"]) \
        + expand(settings, settings["macro_lefs"])
    masters, _, _ = read_lefs(lefs)
    return settings, {name: (m["size"][0], m["size"][1], m["class"]) for name, m in masters.items() if m["size"]}
