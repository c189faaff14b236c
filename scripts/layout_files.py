import re


class LayoutError(Exception):
    pass


def statements(text):
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def read_def(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise LayoutError(f"{path} has no DESIGN or UNITS statement")
    layout = {"design": design.group(1), "dbu": int(units.group(1)), "rows": [], "components": []}

    # rows
    row_pattern = re.compile(
        r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)?$")
    for match in re.finditer(r"^\s*ROW\s[^;]*;", text, re.M):
        statement = " ".join(match.group(0).rstrip(";").split())
        row = row_pattern.match(statement)
        if not row:
            raise LayoutError(f"unparsed row: {statement}")
        name, site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        layout["rows"].append({"name": name, "site": site, "x": int(x), "y": int(y),
                               "count_x": int(count_x or 1), "count_y": int(count_y or 1),
                               "step_x": int(step_x or 0), "step_y": int(step_y or 0)})

    # components; a statement that does not parse stops the check rather than going uncounted
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    place = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
    for statement in statements(section.group(2)):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-" or (len(fields) > 3 and fields[3] != "+"):
            raise LayoutError(f"unparsed component: {statement[:120]}")
        component = {"name": fields[1], "master": fields[2], "status": "UNPLACED"}
        placed = place.search(statement)
        if placed:
            component.update(status=placed.group(1), x=int(placed.group(2)), y=int(placed.group(3)),
                             orient=placed.group(4))
        elif "+ UNPLACED" not in statement:
            raise LayoutError(f"component without a placement: {statement[:120]}")
        layout["components"].append(component)
    if len(layout["components"]) != declared:
        raise LayoutError(f"COMPONENTS declares {declared}, {len(layout['components'])} read")
    return layout


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise LayoutError(f"macro {match.group(1)} in {path} has no SIZE or CLASS")
            masters[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                       "class": " ".join(kind.group(1).split())}
    return masters, sites
