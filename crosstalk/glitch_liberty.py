# Liberty reader for the glitch bound

import gzip
import math
import re

TOKEN = re.compile(r'"[^"]*"|[{}():;,]|[^\s{}():;,"\\]+')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
OUTPUT_ARCS = ("combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
               "preset", "clear", "three_state_enable", "three_state_disable")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text, where):
    tokens = TOKEN.findall(re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise LibertyError(f"{where}: unmatched closing brace")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            if index + 2 >= len(tokens):
                raise LibertyError(f"{where}: attribute {token} has no value")
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 3
        elif following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end >= len(tokens):
                raise LibertyError(f"{where}: {token} ( is never closed")
            args = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[token] = args
        else:
            raise LibertyError(f"{where}: unparsed token {token!r} after {tokens[max(0, index - 3):index]}")
    if len(stack) != 1:
        raise LibertyError(f"{where}: {len(stack) - 1} groups are not closed")
    return root


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


class Library:
    """Header of one Liberty file and the cells asked for."""

    def __init__(self, path, wanted):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        if not starts:
            raise LibertyError(f"{path}: no cells")
        header = parse(text[:starts[0][0]] + "}", path).groups
        if not header or header[0].kind != "library":
            raise LibertyError(f"{path}: no library group")
        library = header[0]
        self.path = path
        self.name = library.args[0]
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        attributes = library.attributes
        for key in ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise",
                    "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall"):
            if key not in attributes:
                raise LibertyError(f"{path}: no {key}")
        self.slew_lower = float(attributes["slew_lower_threshold_pct_rise"]) / 100
        self.slew_upper = float(attributes["slew_upper_threshold_pct_rise"]) / 100
        if (float(attributes["slew_lower_threshold_pct_fall"]) / 100, float(attributes["slew_upper_threshold_pct_fall"]) / 100) \
                != (self.slew_lower, self.slew_upper):
            raise LibertyError(f"{path}: rise and fall slew thresholds differ")
        self.delay_threshold = float(attributes.get("output_threshold_pct_rise", 50)) / 100
        self.cells = {}
        ends = [start for start, _ in starts[1:]] + [len(text)]
        for (start, name), end in zip(starts, ends):
            if name not in wanted:
                continue
            body = text[start:end]
            # The last cell runs to the library's closing brace.
            if end == len(text):
                body = body[:body.rstrip().rfind("}")]
            groups = parse(body, f"{path} cell {name}").groups
            if not groups or groups[0].kind != "cell":
                raise LibertyError(f"{path}: cell {name} not parsed")
            self.cells[name] = groups[0]

    def table(self, group):
        """Row at the smallest input slew as (loads, values)."""
        template = self.templates.get(group.args[0]) if group.args else None
        axes = {}
        for position in ("1", "2"):
            variable = template.attributes.get(f"variable_{position}") if template else None
            index = group.attributes.get(f"index_{position}") or (template.attributes.get(f"index_{position}")
                                                                   if template else None)
            if variable:
                axes[variable] = (position, numbers(index) if index else None)
        values = group.attributes.get("values")
        if values is None:
            raise LibertyError(f"{self.path}: table {group.kind} without values")
        rows = [numbers([row]) for row in values]
        load = axes.get("total_output_net_capacitance")
        if load is None or load[1] is None:
            raise LibertyError(f"{self.path}: table {group.kind} ({group.args}) has no load axis")
        if load[0] == "1":
            # one row per load, slews across
            if len(rows) == 1:
                return load[1], rows[0]
            return load[1], [row[0] for row in rows]
        return load[1], rows[0]


def slope(loads, values):
    """Steepest rise of a table row against load, in the library's time per capacitance."""
    if len(loads) != len(values) or len(loads) < 2:
        raise LibertyError(f"table of {len(values)} values on {len(loads)} loads")
    return max((values[index + 1] - values[index]) / (loads[index + 1] - loads[index]) for index in range(len(loads) - 1))


def drive_resistance(library, cell, pin):
    """Holding resistance of an output pin, low and high, from its delay and transition tables.

    A single-pole driver reaches the delay threshold after RC ln(1/(1-d)) and
    spans the slew thresholds in RC ln((1-l)/(1-u)), so each slope gives an R.
    The larger of the two, and of all arcs into the pin, is kept."""
    delay_factor = math.log(1 / (1 - library.delay_threshold))
    slew_factor = math.log((1 - library.slew_lower) / (1 - library.slew_upper))
    low = high = 0.0
    arcs = 0
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type", "combinational") not in OUTPUT_ARCS:
            continue
        for kind, factor, side in (("cell_fall", delay_factor, "low"), ("fall_transition", slew_factor, "low"),
                                   ("cell_rise", delay_factor, "high"), ("rise_transition", slew_factor, "high")):
            for group in timing.find(kind):
                value = slope(*library.table(group)) / factor
                arcs += 1
                if side == "low":
                    low = max(low, value)
                else:
                    high = max(high, value)
    if not arcs:
        return None
    return low, high
