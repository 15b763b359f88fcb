import re
from bisect import bisect_right

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.names[0] if self.names else ''

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith('/*') or token == '\\\n':
            continue
        yield token


def parse(text):
    """The library group, with its cells, pins and timing groups."""
    stream = list(tokens(text)) + ['']
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if token == '':
            raise LibertyError('the file ends early')
        if expected is not None and token != expected:
            raise LibertyError(f'"{expected}" expected, "{token}" found')
        position += 1
        return token

    def arguments():
        take('(')
        found = []
        while stream[position] not in (')', ''):
            token = take()
            if token != ',':
                found.append(unquote(token))
        take(')')
        return found

    def body(group):
        while stream[position] != '}':
            name = take()
            if name in '{}():;,':
                raise LibertyError(f'unread statement at "{name}"')
            if stream[position] == ':':
                take(':')
                value = take()
                while stream[position] not in (';', '}', ''):
                    value += ' ' + take()
                if stream[position] == ';':
                    take(';')
                group.attributes[name] = unquote(value)
            elif stream[position] == '(':
                values = arguments()
                if stream[position] == '{':
                    take('{')
                    child = Group(name, values)
                    body(child)
                    take('}')
                    group.groups.append(child)
                else:
                    if stream[position] == ';':
                        take(';')
                    group.complex[name] = values
            else:
                raise LibertyError(f'unread statement at "{name}"')

    kind = take()
    library = Group(kind, arguments())
    take('{')
    body(library)
    take('}')
    return library


def numbers(values):
    return [[float(value) for value in row.split(',')] for row in values]


def interpolate(axis, points, value):
    """Index and weight for linear inter- and extrapolation on one axis."""
    if len(points) == 1:
        return 0, 0.0
    index = min(max(bisect_right(points, value) - 1, 0), len(points) - 2)
    return index, (value - points[index]) / (points[index + 1] - points[index])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name)
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.attributes.get(f'variable_{number}') if template else None
            index = group.complex.get(f'index_{number}') or (template.complex.get(f'index_{number}') if template else None)
            if variable and index:
                self.variables.append(variable)
                self.indices.append(numbers(index)[0])
        self.values = numbers(group.complex.get('values', []))
        if not self.values:
            raise LibertyError(f'table {group.kind} has no values')

    def at(self, **values):
        """The table's value at the named variables, as a timer reads it."""
        if not self.variables:
            return self.values[0][0]
        first = interpolate(0, self.indices[0], values[self.variables[0]])
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [line[0] for line in self.values]
            i, w = first
            return row[i] + w * (row[i + 1] - row[i]) if len(row) > 1 else row[0]
        second = interpolate(1, self.indices[1], values[self.variables[1]])
        (i, u), (j, v) = first, second
        grid = self.values
        low = grid[i][j] + v * (grid[i][j + 1] - grid[i][j])
        high = grid[i + 1][j] + v * (grid[i + 1][j + 1] - grid[i + 1][j])
        return low + u * (high - low)


def templates(library):
    return {group.name: group for group in library.children('lu_table_template')}


def cell_pins(library, cell_name):
    """{pin name: pin group} of one cell, bus members included."""
    cells = [cell for cell in library.children('cell') if cell.name == cell_name]
    if not cells:
        raise LibertyError(f'no cell {cell_name}')
    pins = {}
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins[group.name] = group
        elif group.kind == 'bus':
            for member in group.children('pin'):
                pins[member.name] = member
    return pins
