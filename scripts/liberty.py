"""Liberty reader for the block's timing models"""

import bisect
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else None

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word[0].isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word.strip('"') if word.startswith('"') else word


def parse(text):
    """The top group of a Liberty file; a syntax fault raises ValueError"""
    words = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise ValueError("Liberty ends early")
        word = words[position]
        if expected and word != expected:
            raise ValueError(f"Liberty: '{expected}' expected, '{word}' found at token {position}")
        position += 1
        return word

    def arguments():
        take("(")
        values = []
        while words[position] != ")":
            word = take()
            if word != ",":
                values.append(word)
        take(")")
        return values

    def body(group):
        while words[position] != "}":
            name = take()
            if words[position] == ":":
                take(":")
                value = take()
                group.attributes[name] = value
                if words[position] == ";":
                    take(";")
            elif words[position] == "(":
                values = arguments()
                if words[position] == "{":
                    take("{")
                    child = Group(name, values)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(values)
                    if position < len(words) and words[position] == ";":
                        take(";")
            else:
                raise ValueError(f"Liberty: unexpected '{words[position]}' after '{name}'")

    name = take()
    top = Group(name, arguments())
    take("{")
    body(top)
    take("}")
    return top


def read(path):
    with open(path) as handle:
        return parse(handle.read())


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


class Table:
    """A one- or two-dimensional lookup table with its indices"""

    def __init__(self, group, templates):
        template = templates.get(group.name())
        variables = []
        indices = []
        for number in (1, 2):
            index = group.complex.get(f"index_{number}") or (template.complex.get(f"index_{number}") if template else None)
            if index:
                indices.append(numbers(index[0]))
                variables.append(template.attributes.get(f"variable_{number}") if template else None)
        values = [numbers([row]) for row in group.complex["values"][0]]
        self.variables = variables
        self.indices = indices
        self.values = values if len(indices) == 2 else [numbers(group.complex["values"][0])]

    def lookup(self, **conditions):
        """Linear interpolation, and extrapolation beyond the last index, as timers do"""
        points = [conditions[variable] for variable in self.variables]
        if not points:
            return self.values[0][0]
        if len(points) == 1:
            return interpolate(self.indices[0], self.values[0], points[0])
        column = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], column, points[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (point - low) / (high - low)


def pins(cell):
    """Every pin of a cell, bus members included"""
    found = {}
    for group in cell.groups:
        if group.kind == "pin":
            found[group.name()] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                found[member.name()] = member
    return found


def templates(library):
    return {group.name(): group for group in library.groups if group.kind == "lu_table_template"}
